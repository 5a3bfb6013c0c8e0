# xfmr_engine

`xfmr_engine` is the three-phase transformer engine of a real-time
electromagnetic-transient simulator chip. In every 2.5 µs simulation step
(355 cycles at 142 MHz) it integrates the limb fluxes of up to 16 saturating
transformers, returns their history currents to the network solver and,
when a limb changes segment on its magnetizing curve, rebuilds and sends the
transformer's Norton matrix. It is hardened as a flat IHP SG13G2 block with
eight 256x64 SRAMs on an L-shaped outline, whose notch holds the solver's
factorization block.

![layout](runs/R028_final_picture.png)

R028's final database (`make picture`): the eight SRAMs in dark red, the
cells coloured by placement density from blue to red, the notch free at
the lower right. The white rulers span the pins of each edge: the register
access, clocks, resets and test pins on the top edge, the history and
matrix outputs on the notch's horizontal edge and the voltage inputs on
its vertical edge (each ruler is labelled with its length in µm).

The block **signs off at commit 3bbda43**: R028, `make signoff` from a
clean checkout with an empty build folder (8 threads, every stage and all
three ECO rounds scripted), reads SIGNOFF PASS in its full
`signoff run --record` (every group, `func` and `shift`, slow, typical
and fast; 29 passed), with setup +0.095 ns, hold +0.043 ns, DRC clean
and IR drop 0.12%, and `signoff run --release` on the same database
reads SIGNOFF PASS (30 passed; R028 record). The clone that built it was made at
commit 5e99685 for the stages up to detailed routing, whose inputs
3bbda43 leaves unchanged, and moved to 3bbda43 before the ECO stage.
The project's own tree check fails on R028: the clk_core registers span
0.580 ns at the slow corner (limit 0.40 ns), four of them behind leaf
buffers at the far end of one long tree net (R027 record, sections 2
and 4). The RTL is frozen at commit 1be630b, for the reasons listed
under "RTL freeze".

**Release 1.0** is commit 711dbeb (R024: SIGNOFF PASS in its
`signoff run --record`, 29 passed, and in `signoff run --release`, 30
passed; setup +0.092 ns, hold +0.048 ns; tree spread 1.023 ns).

Since R024, the flow has changed in the tree stage and in the ECO
stage. Commit 618b9f0 clones clock gates whose registers lie in groups
far apart and adds repeaters in the gaps at the SRAMs' ends (R025
record, section 1). The ECO stage gives slow clock pins leaf buffers per
group, keeps the routed net's name when it buffers a driver, removes
the rebuffer chains of each round, keeps antenna diodes out of the
repair's fanout count (R026 record), takes the chain buffers out by
moving their loads instead of `remove_buffers`, whose net merge left
R026 with an open net, and fails on any net left without a guide or a
wire (commit 5e99685, R027 record, section 1). Its last round repairs
to a 0.20 ns margin without pin swaps, since R027's pin swaps were
judged on placement estimates and cost 0.054 ns at sign-off (commit
3bbda43, R027 record, sections 2 and 3). R026 (commit f044d5e) failed
sign-off on the open net and R027 (commit 5e99685) on setup, -0.054 ns;
R026's final routes had a tree spread of 0.366 ns, within the limit.

## Targets and results

The table compares the specification's targets with the latest measured
results, all from R028's sign-off (`make signoff` from a clean checkout
of commit 3bbda43, SIGNOFF PASS), the RTL being that of commit 1be630b.
CI from a clean clone of commit e53b94f (the flow of 3bbda43) passed
with an empty HOME: 7 passed, 0 failed.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Step, 16 transformers, one rebuild | ≤ 355 cycles | 279 | met (bench) |
| History latency | ≤ 23 cycles | 22 | met (bench) |
| Rebuild with matrix sent | ≤ 150 cycles | 115 | met (bench) |
| Bit-exact against the model | every beat | bench 14 of 14 items on the RTL, gate-level simulation 20 of 20 items on the synthesized and final netlists (R028 sign-off) | met |
| Coverage | 90% of lines and branches | 99.8% and 99.8% (R028 sign-off) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 17 of 20 (R028 sign-off) | met |
| Clock, 142 MHz, slow corner, 5% OCV | setup WNS ≥ 0 | +0.095 ns at sign-off (R028) | met |
| Hold, every corner | WNS ≥ 0 | +0.043 ns at sign-off, fast corner, both modes (R028) | met |
| Clock tree, ordinary registers | spread ≤ 0.4 ns, slow | 0.580 ns in the tree check on R028's final database; 0.366 ns on R026's (not signed off) | not met |
| Port registers from their clock's mean | ≤ 0.5 ns (sign-off) | 0.131 ns (clk_core), 0.073 ns (clk_fabric), slow corner (R028) | met |
| Die area | ≤ 4,250,000 µm² | 4,233,213 µm² at sign-off (R028) | met |
| Size | about 32,000 cells | 46,427 logic cells at sign-off (R028) | over plan, under the 64,000 ceiling |
| Starting utilization | about 53% over the L | 53.68% (R028) | met |
| Static IR drop | 3% per rail | 0.097% (VDD), 0.121% (VSS) (R028 sign-off) | met |
| DRC, LVS | clean | clean, SRAM insides not checked, density not checked (R028 sign-off) | met |
| Power, sustained workload | not specified | 59.9 mW, typical corner (R028 sign-off) | for information |

## What is closed and what is open

Closed at this commit:
- RTL changes with their reasons, the last one taking the late input
  `sm_ready` off the enable of the coefficient write-data clock gate,
  reviewed against the specification (`doc/design_review.rst`, sections 4
  and 5) and frozen at commit 1be630b;
- the bench passes 14 of 14 items and the unit benches pass on that RTL.
  CI from a clean clone of commit ac05d57 with an empty HOME: 7 passed,
  0 failed; from a clean clone of 711dbeb: 7 passed, 0 failed,
  in 19 minutes beside a `make signoff`; from a clean clone of 59b2490
  (the flow of f044d5e): 7 passed, 0 failed; from a clean clone of
  cf11997 (`make check-routes`, the diode change in the ECO): 7 passed,
  0 failed; from a clean clone of e53b94f (the flow of 3bbda43): 7
  passed, 0 failed;
- SIGNOFF PASS on R028 (commit 3bbda43, `make signoff` from a clean
  checkout with an empty build folder): 29 groups passed, setup
  +0.095 ns, hold +0.043 ns, DRC 0 markers, LVS, antennas, IR drop
  0.12%, and SIGNOFF PASS in `signoff run --release` on the same
  database (30 passed); `runs/signoff.csv` comes from this run. `make signoff`'s own
  parts: 8 passed, the tree check failed (R028 record);
- the open net of R026: the ECO's chain removal no longer merges nets,
  and the ECO stage fails on a net without a guide after the global
  route or without a wire after routing (seen to fail on R026's way in
  trial J, R027 record, section 1); `make check-routes` passes on R028;
- the last ECO round's repair judged on estimates: a 0.20 ns margin
  without pin swaps (trial L and R028, R027 record, section 3);
- `make signoff` from a clean checkout of commit 711dbeb with an empty
  build folder (R024, 112 minutes at 8 threads): SIGNOFF PASS in the full
  `signoff run --record`, and SIGNOFF PASS in `signoff run --release` on
  the same database, with every figure equal to R023's (R024 record). The
  release run and the exit criteria are shown in the R024 record,
  sections 3 and 5;
- integration notes (`doc/integration.rst`) with R028's insertion delays
  per tree and corner, port budgets, resets, scan chains, the tied SRAM
  pins, the power grid and its IR figure, fill and power;
- a routed database of the current RTL built by `make signoff` from an
  empty build folder at one commit (R022, commit 2f66c72): global routing
  without overflow, detailed routing without violation after 8 iterations
  and three antenna rounds, two scripted ECO rounds. Its sign-off passed
  25 groups, DRC, LVS, IR drop, hold, equivalence and gate-level
  simulation among them;
- SIGNOFF PASS on R023 (commit c8f6100, a third scripted ECO round on
  R022's routes): setup +0.092 ns, hold +0.048 ns, DRC, LVS, IR drop,
  clocks, electrical and rtl all passed, and the pending list holds only
  the project's `cell_count` row;
- the flow's final report reads the extraction at sign-off's capacitance
  factors per corner, and agrees with sign-off to the picosecond on
  R023 (+0.092 ns setup, +0.048 ns hold);
- global routing without overflow: 35% of Metal2 and 5% of Metal4 held
  back, against 50% and 10% (149 overflows in R021, none in trial G1 and
  R022), after the SRAM columns were moved 80 µm off the die edges with
  no cells in the strips behind the three SRAMs whose backs face the logic
  (R020);
- clock nets kept off the SRAM columns: the tree stage moves tree cells to
  their loads across an SRAM and re-parents single loads onto a buffer of
  the same tree on their side (56 clock nets across an SRAM as built, 18
  after), and clock wires are estimated as the clock layers route them.
  On the global routes the clk_core registers arrived from 2.479 to
  3.162 ns, against 2.545 to 3.892 ns for R021's tree, and every port
  register within 0.196 ns of the mean;
- the setup repair at global route sizes cells only (3.5 minutes, against
  over two hours with buffering in R021);
- the correlation of the flow's estimates with extraction on the same
  database, endpoint by endpoint and net by net (R022 record, section 6,
  `flow/slack_correlation.py`, `make report-correlation`);
- repeaters every 1,000 µm in place of 400, and no wire length limit in
  the global-route repair (R020);
- four of the five mutant survivors of the last sign-off are seen by unit
  benches at a unit's ports (see "Mutants");
- the fixed outline (R011's L, 4.23 mm²), with the floorplan check
  reporting the starting utilization and failing a die that differs;
- per-corner wire capacitance (1.12 and 0.88 of nominal) in every
  estimate of the flow, as sign-off extracts;
- hand-off views per corner, each Liberty written in a session with only
  its corner loaded, standalone SDCs, the pin-order file and the Liberty
  view check with its self-test (`make check-views`,
  `make check-views-selftest`);
- the plan's size section: logic cells per unit (`flow/unit_cells.py`)
  and the lane count from the measured latency.
- the self-tests of the Liberty view check and the abstract check passed
  again at this commit (each failed its faulty case with its 8 planted
  faults), and the tree check fails on a database that does not exist.

Open:
- the clock tree's spread on the signed-off database: 0.580 ns at the
  slow corner on R028 (limit 0.40 ns; R026's routes, not signed off,
  read 0.366 ns). Four registers that the tree stage left on a
  sixth-level tree net up to 727 µm from its driver arrive up to
  0.42 ns after the mean, behind the first ECO round's leaf buffers at
  the far end of that net, whose wire delay to them is 0.30 to 0.34 ns.
  R026's same leaf buffers were not late, and the cause of the
  difference is not found. A tree-stage move of such registers to a
  nearer tree net (trial M, not in the flow) moved three of them and
  found no net for the two worst (R027 record, sections 2, 4 and 5);
- R028 was built by a clone made at commit 5e99685 and moved to
  3bbda43 before the ECO stage, not by one `make signoff` at 3bbda43
  (the stages before the ECO stage have the same inputs at both);
- the flow's own hold figure on the final extraction (+0.051 ns) and
  sign-off's (+0.043 ns) differ by 8 ps on R028; setup agrees;
- the flow's estimates before routing do not match extraction: the
  global-route estimate doubles the capacitance of short nets and falls
  short on long ones, so it read the deep datapaths 0.7 to 0.85 ns too
  slow and long nets from the SRAM channels up to 1.2 ns too fast; the
  placement estimate is within 2 to 14% per net length but misses the
  nets that route round an SRAM (R022 record, section 6). R028 started
  detailed routing at -0.863 ns on the global-route estimate, not within
  0.1 ns of zero;
- paths of 33 to 39 logic levels remain (the integrators' 33-bit
  difference, the lanes' and the rebuild unit's multiplier sums). They
  meet setup at sign-off (+0.154 and +0.174 ns in R023), but no RTL
  change has shortened them to about 20 levels;
- synthesis maps wide adders as ripple chains even where the RTL builds a
  prefix tree (R017): ABC's area script has no delay target, and a
  delay-targeted script (trial S1) placed worse;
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
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make eco3`, `make final` | the flow up to that stage, in `build/flow/` (`eco` runs two ECO rounds, `eco3` a third) |
| `make views` | GDS, LEF, netlists, SPEF and Liberty per corner, standalone SDCs and the pin order in `build/flow/views/` |
| `make check-xstate`, `make check-scan`, `make check-routes`, `make check-tree`, `make check-abstract`, `make check-views` | the project's own checks |
| `make picture` | the README's layout picture of a final database (`PICTURE_DB=`, `PICTURE=`) |
| `make report-crossings` | nets that must route round an SRAM, per SRAM (`CROSS_DB=` a stage database) |
| `make check-correlation-selftest` | the correlation report on a good pair of endpoint lists and on three faulty ones (`tests/cases/correlation/`) |
| `make report-correlation` | setup slack of sign-off's 20 worst endpoints on sign-off's extraction against the flow's global-route estimate (`CORR_DB=`, `CORR_FINAL=`, `CORR_SPEF=`) |
| `python3 flow/unit_cells.py` | logic cells per unit |

`.ci/run` calls `make ci`.
