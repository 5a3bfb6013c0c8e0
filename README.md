# xfmr_engine

`xfmr_engine` is the three-phase transformer engine of a real-time
electromagnetic-transient simulator chip. In every 2.5 µs simulation step
(355 cycles at 142 MHz) it integrates the limb fluxes of up to 16 saturating
transformers, returns their history currents to the network solver and,
when a limb changes segment on its magnetizing curve, rebuilds and sends the
transformer's Norton matrix. It is hardened as a flat IHP SG13G2 block with
eight 256x64 SRAMs on an L-shaped outline, whose notch holds the solver's
factorization block.

![layout](runs/R020_corridor_place_density.png)

Trial O of R020 after placement: the cells coloured by density, the eight
SRAMs dark red, the notch free at the lower right. The SRAM columns stand
80 µm off the die edges, and the strips behind three SRAMs hold no cells.
The solver links leave on the notch's two inner edges and the register
access on the top edge.

The block is **not signed off**. The RTL is frozen at commit 1be630b, for
the reasons listed under "RTL freeze". The gap between placement
estimates and global routes that R019 showed has its cause in nets that
must route round the SRAM columns (R020); the columns now stand off the
die edges, and the flow's global route reads -0.841 ns before repair
where R019 read -4.445 ns. R021 (`make signoff` at commit f6044f0 from an
empty build folder) had reached the setup repair of global routing when
this README was written, so no routed database and no sign-off verdict of
the current RTL exist yet. The routed and signed-off figures in the table
still come from R011 to R014 on the RTL of the first freeze (commit
9e83d81); each names its run.

## Targets and results

The table compares the specification's targets with the latest measured
results. Bench, coverage and mutant figures come from CI on the RTL of
commit 1be630b (a clean clone of 4083680). Placement and tree figures come
from R021, routed timing from `signoff_R014` and the other layout figures
from `signoff_R013`, both on the RTL of commit 9e83d81.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Step, 16 transformers, one rebuild | ≤ 355 cycles | 279 | met (bench) |
| History latency | ≤ 23 cycles | 22 | met (bench) |
| Rebuild with matrix sent | ≤ 150 cycles | 115 | met (bench) |
| Bit-exact against the model | every beat | 10 of 10 bench runs on the RTL | met on the RTL; netlists not yet run |
| Coverage | 90% of lines and branches | 99.8% and 99.8% (CI at 4083680) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 17 of 20 (CI at 4083680) | met |
| Clock, 142 MHz, slow corner, 5% OCV | setup WNS ≥ 0 | -0.081 ns over 4 endpoints after the tree, -0.841 ns at global route before repair (R021); -0.186 ns routed (R014, old RTL) | open |
| Hold, every corner | WNS ≥ 0 | +0.029 ns after the tree (R021); +0.029 ns routed (R014, old RTL) | open until routed |
| Clock tree, ordinary registers | spread ≤ 0.4 ns, slow | 0.360 ns after the tree (R021); 1.389 ns routed (R011, old tree) | open until routed |
| Die area | ≤ 4,250,000 µm² | 4,233,213 µm² (fixed outline, R016 to R021) | met |
| Size | about 32,000 cells | 46,432 logic cells (R021) | over plan, under the 64,000 ceiling |
| Starting utilization | about 53% over the L | 53.68% (R021) | met |
| Static IR drop | 3% per rail | 0.10% (VDD), 0.13% (VSS) (R013, old RTL) | to be judged again |
| DRC, LVS | clean | clean (R013, old RTL) | to be judged again |
| Power, sustained workload | not specified | 58.5 mW (R013, old RTL) | for information |

## What is closed and what is open

Closed at this commit:
- RTL changes with their reasons, the last one taking the late input
  `sm_ready` off the enable of the coefficient write-data clock gate,
  reviewed against the specification (`doc/design_review.rst`, sections 4
  and 5) and frozen at commit 1be630b;
- the bench passes 14 of 14 items and the unit benches pass on that RTL.
  CI from a clean clone of 4083680 with an empty HOME: 7 passed, 0 failed,
  in 45 minutes;
- the cause of the gap between placement estimates and global routes:
  nets that must route round an SRAM column whose channels opened at one
  end only (R020). The SRAM columns now stand 80 µm off the die edges, and
  the strips behind the three SRAMs whose backs face the logic hold no
  cells. Before repair, global routing read 149 overflows and -0.841 ns
  in R021, against 400 and -4.445 ns in R019. `make report-crossings`
  counts the signal and clock nets concerned;
- repeaters every 1,000 µm in place of 400 (1,903 placement repair
  buffers against 4,800, and placed setup -0.536 against -1.091 ns on
  R019's placement), and no wire length limit in the global-route repair
  (58 buffers in R021, against 1,961 and an hour in R019);
- four of the five mutant survivors of the last sign-off are seen by unit
  benches at a unit's ports (see "Mutants");
- the fixed outline (R011's L, 4.23 mm²), with the floorplan check
  reporting the starting utilization and failing a die that differs;
- the clock tree balanced on the timer's arrivals after the tree is built
  (0.360 ns of spread in R021 at the slow corner), and the project's own
  tree report (`make check-tree`);
- per-corner wire capacitance (1.12 and 0.88 of nominal) in every
  estimate of the flow, as sign-off extracts;
- hand-off views per corner, each Liberty written in a session with only
  its corner loaded, standalone SDCs, the pin-order file and the Liberty
  view check with its self-test (`make check-views`,
  `make check-views-selftest`);
- the plan's size section: logic cells per unit (`flow/unit_cells.py`)
  and the lane count from the measured latency.

Open:
- R021 (`make signoff` at commit f6044f0 from an empty build folder, 8
  threads) passed the tree stage (setup -0.081 ns over 4 endpoints, hold
  +0.029 ns, spread 0.360 ns) and was in the setup repair of global
  routing when this README was written, so detailed routing, the ECO
  rounds, the final database, the views and `signoff run --record` are
  still to come, and `runs/signoff.csv` still holds R013's figures;
- global routing still ends with 149 overflows, 112 of the 128 markers
  over `u_mag1`, about eight nets; the rule of no overflow before detailed
  routing is not met, and in trial R the router was left with about 200
  violations, mostly Metal4 shorts, after 20 iterations (R021 record,
  section 4). With 100 congestion iterations 60 overflows remain, and
  wider strips behind the SRAMs left more (section 5);
- the setup repair on global-route parasitics is slow: in R021 it had
  run for more than an hour over 367 endpoints when this README was
  written. A sizing-only repair took the whole stage in 3.5 minutes but
  left -0.814 ns, and the hold repair after it put delay cells on a
  38-level lane path (-1.347 ns), because hold falls from +0.029 ns after
  the tree to -0.52 ns on the routes (R021 record, section 2);
- the input `sm_ready` still reaches the enable and write port registers
  of the coefficient memories and the link registers combinationally
  (-0.985 ns at global route before repair in trial O of R020);
- every sign-off row in `signoff/pending` (slack, electrical, clocks, rtl)
  waits for a routed database's verdict; the figures given there are those
  of the old RTL;
- the routed tree: on the global routes of R021's tree the clk_core
  registers arrive from 2.545 to 3.892 ns, against 2.822 to 3.187 ns on
  placement estimates. The cause is 56 clock nets that cross an SRAM
  column (34 over `u_mag1`), such as a tree buffer placed in the table
  pair's channel with its leaves behind `u_mag1`; their routes go round
  the column (R021 record, section 3). The tree builder must be kept from
  such branches before the tree can hold its spread after routing;
- synthesis maps wide adders as ripple chains even where the RTL builds a
  prefix tree (R017), since ABC's area script has no delay target, and ABC
  folds a late select back into the logic (R019);
- `flow/unit_cells.py` fails its own 3% check: the kept units add up to
  6.4% more cells than the flat synthesis;
- the design is about 1.45 times the planned cell count;
- sign-off's mutant draw still has four survivors; three of them cannot
  change a port of the top, and the bench that sees the fourth does not
  fit the bench budget (see "Mutants");
- sign-off's DRC does not check density and does not look inside the kit's
  SRAMs.

## RTL freeze

The RTL is frozen at commit 1be630b (the change of d91d479 with its
reviewed comment). Each change since the first freeze (commit 9e83d81)
has its reason:

| Change | Reason |
|---|---|
| History sum in three register stages (latency 22 cycles) | 24 levels and -0.186 ns at the slow corner after four ECO rounds (R014) |
| Window command decoded a cycle earlier, one-hot hit registers per memory | 15 levels from the register bus to the SRAM write enables (R011c) |
| Prefix adders in the lane accumulators | 24 and 28 levels at global route (R016) |
| `sv_valid` selects between precomputed outcomes in the sequencer | 14 and 15 levels from the port against its 2.8 ns budget (R016) |
| Stage-1 sum register without its constant top bit | the `rtl` check (R011) |
| Port close held from the first sample until the logic leaves reset | `axi_regs_tb` |
| Writes refused per the access rules | review finding R4-1 |
| Coefficient write data loads while a rebuild write waits on the link (commit d91d479) | -0.421 ns from `sm_ready` into the enable of `u_coef_wdata_gate` after the tree (R019) |

## Mutants

The mutant check of CI at commit 4083680 leaves four survivors: 21 (bit
14 of the deferral counter stuck at 0), 99 (the divider's last-iteration
term in the load of `negative` stuck at 1), 100 (the issue condition of
the `creg_win_wdata` capture inverted) and 109 (the divider's `start`
term in `done` stuck at 0). New unit benches see them
at a unit's ports: the deferral counter over 4,411 steps
(`step_sequencer_tb`) and a top-level run of 1,100 steps
(`xfmr_engine_deferral_tb` in `run_core.sh`) for bit 14 of the deferral
counter, the divider bench's cycle-by-cycle reference for the divider's
last-iteration load and the `start` term of `done`, and the window-data
cases of `axi_regs_tb` for the capture of `creg_win_wdata`. The sign-off
mutant check counts only benches of the top, and the 1,100-step run does
not fit its 40 s budget, so it still lists them. At the top, survivors
99, 109 and 100 cannot change a port, by reasoning and not by proof: the rebuild never starts a division
in the divider's last busy cycle or reads its quotient early, and the
window data cannot change in the cycle before issue. The stall term of the
old history clock gate no longer exists in the three-stage history sum.

## Using it

The project needs the installed `signoff` command (the sign-off tool of this
machine), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, four-state check, `signoff --only lock,design,bench,coverage,mutants`, the unit benches, flow through placement with its checks, `signoff --early`, scan shift simulation |
| `make signoff` | every result from the committed files to GDS and the hand-off views, then `signoff run --record` and the own checks (hours, 8 threads) |
| `make bench` | the testbench through `signoff` |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow up to that stage, in `build/flow/` |
| `make views` | GDS, LEF, netlists, SPEF and Liberty per corner, standalone SDCs and the pin order in `build/flow/views/` |
| `make check-xstate`, `make check-scan`, `make check-tree`, `make check-abstract`, `make check-views` | the project's own checks |
| `make report-crossings` | nets that must route round an SRAM, per SRAM (`CROSS_DB=` a stage database) |
| `python3 flow/unit_cells.py` | logic cells per unit |

`.ci/run` calls `make ci`.
