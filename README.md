# xfmr_engine

`xfmr_engine` is the three-phase transformer engine of a real-time
electromagnetic-transient simulator chip. In every 2.5 µs simulation step
(355 cycles at 142 MHz) it integrates the limb fluxes of up to 16 saturating
transformers, returns their history currents to the network solver and,
when a limb changes segment on its magnetizing curve, rebuilds and sends the
transformer's Norton matrix. It is hardened as a flat IHP SG13G2 block with
eight 256x64 SRAMs on an L-shaped outline, whose notch holds the solver's
factorization block.

![layout](runs/R032_final_picture.png)

R032's final database (`make picture`): the eight SRAMs in dark red, the
cells coloured by placement density from blue to red, the notch free at
the lower right. The white rulers span the pins of each edge: the register
access, clocks, resets and test pins on the top edge, the history and
matrix outputs on the notch's horizontal edge and the voltage inputs on
its vertical edge (each ruler is labelled with its length in µm).

**The RTL changed at commit 1dd447b** (configuration sampling between a
step boundary and the next first voltage beat, see "RTL freeze"), and
the layout of that RTL, run R033, is under way. Until its record lands,
the sign-off figures below are those of the previous RTL (commit 1be630b),
and the block does not sign off at the current commit.

The previous RTL signed off at commit 5a648f8: R032, one uninterrupted
`make signoff` of that commit from a clean checkout with an empty build
folder (8 threads, every stage, the three ECO rounds and the DRC ECO
scripted, no stop), reads SIGNOFF PASS in its full `signoff run --record`
(every group, `func` and `shift`, slow, typical and fast; 29 passed), and
the project's own checks pass, the tree check among them: the clk_core
registers span 0.356 ns at the slow corner (limit 0.40 ns).
`signoff run --release` on R032's database reads SIGNOFF PASS (30
passed). R031, one uninterrupted `make signoff` of commit 89c61fb (the flow
of 1e857bb, with which R030 was built in three steps), gave R030's
routed and final databases byte for byte and SIGNOFF PASS. The RTL is
frozen at commit 1be630b, for the reasons listed under "RTL freeze".
The commits after 5a648f8 change only run records and documents.

**Release 1.0** is commit 711dbeb (R024: SIGNOFF PASS in its
`signoff run --record`, 29 passed, and in `signoff run --release`, 30
passed; setup +0.092 ns, hold +0.048 ns; tree spread 1.023 ns).

Since R028, the tree stage moves a register clock pin that hangs more
than 150 µm from its tree driver to a nearer net of its tree, or gives
it a buffer of its own fed from an earlier one, and balances the tree a
second time after the SRAM taps (commit e370cbb, R030 record, section
1). The ECO's setup repair goes on without buffering where the
resizer's rebuffering stops with RSZ-0074 (commit 933c7d1, R030 record,
section 3), and a scripted stage routes again the nets under listed
sign-off DRC markers (commit 1e857bb, R030 record, section 4). Since
R031, the global-route estimate takes a wire capacitance per routing
layer fitted to the extraction of routed nets (commit 5a648f8, R032
record, section 1): Metal5 at 2.16 times the platform's figure.

## Targets and results

The table compares the specification's targets with the latest measured
results, all from R032's sign-off (one uninterrupted `make signoff` from a
clean checkout of commit 5a648f8, SIGNOFF PASS), the RTL being that of
commit 1be630b. CI from clean clones of commit 5a648f8 (the flow of this
run) and of ad14d70 passed with an empty HOME: 7 passed, 0 failed.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Step, 16 transformers, one rebuild | ≤ 355 cycles | 279 | met (bench) |
| History latency | ≤ 23 cycles | 22 | met (bench) |
| Rebuild with matrix sent | ≤ 150 cycles | 115 | met (bench) |
| Bit-exact against the model | every beat | bench 14 of 14 items on the RTL, gate-level simulation 20 of 20 items on the synthesized and final netlists (R032 sign-off) | met |
| Coverage | 90% of lines and branches | 99.8% and 99.8% (R032 sign-off) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 17 of 20 (R032 sign-off) | met |
| Clock, 142 MHz, slow corner, 5% OCV | setup WNS ≥ 0 | +0.015 ns at sign-off (R032) | met |
| Hold, every corner | WNS ≥ 0 | +0.049 ns at sign-off, fast corner, both modes (R032) | met |
| Clock tree, ordinary registers | spread ≤ 0.4 ns, slow | 0.356 ns in the tree check on R032's final database (fast corner 0.177 ns) | met |
| Port registers from their clock's mean | ≤ 0.5 ns (sign-off) | 0.194 ns (clk_core), 0.180 ns (clk_fabric), slow corner, tree check (R032); sign-off's port skew 0.197 ns | met |
| Die area | ≤ 4,250,000 µm² | 4,233,213 µm² at sign-off (R032) | met |
| Size | about 32,000 cells | 46,427 logic cells at sign-off (R032) | over plan, under the 64,000 ceiling |
| Starting utilization | about 53% over the L | 53.68% (R032) | met |
| Static IR drop | 3% per rail | 0.115% (R032 sign-off) | met |
| DRC, LVS | clean | clean, SRAM insides not checked, density not checked (R032 sign-off) | met |
| Power, sustained workload | not specified | 60.0 mW, typical corner (R032 sign-off) | for information |
| Detailed routing start | setup within about 0.1 ns of zero on the flow's estimate | -0.488 ns on the fitted global-route estimate (R032; R030: -0.735 ns) | not met |

## What is closed and what is open

Closed at this commit:
- one uninterrupted `make signoff` of one commit of the current flow
  reads SIGNOFF PASS: R032 (commit 5a648f8, clean checkout, empty build
  folder, 8 threads, 2 hours 57 minutes): 29 passed, setup +0.015 ns,
  hold +0.049 ns, DRC 0 markers, LVS, antennas, IR drop 0.115%, clock
  skew 0.367 ns; `runs/signoff.csv` comes from this run, and
  `make signoff`'s own parts passed, 9 of 9, the tree check at 0.356 ns
  (R032 record); `signoff run --release` on the same database reads
  SIGNOFF PASS, 30 passed (record 18 of 18 against the committed
  `runs/signoff.csv`);
- R031, one uninterrupted `make signoff` of commit 89c61fb (the flow of
  1e857bb), gave R030's routed and final databases and
  `runs/signoff.csv` byte for byte, with SIGNOFF PASS (R031 record);
- the global-route estimate's wire capacitance per layer, fitted to the
  extraction of R030's routed nets (`make rc-calibration`,
  `runs/R030_rc_calibration.txt`; its self-test
  `make check-rc-calibration-selftest`). On the 20 worst routed
  endpoints before the ECO, the routes read on average 0.129 ns below
  the estimate in R032, against 0.417 ns in R030 and 0.788 ns in R029
  with the platform's figures; the repair at global route now takes the
  worst endpoint up (-0.635 to -0.434 ns) instead of down, and R032's
  routes before the ECO read -0.204 ns (R030: -0.269 ns) (R032 record,
  sections 1 to 4);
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
- SIGNOFF PASS on R030 (commit 1e857bb, `make signoff` from a clean
  checkout with an empty build folder, built in three steps: a clone made
  at e370cbb, moved to 933c7d1 before the ECO stage and to 1e857bb before
  the DRC ECO stage): 29 passed, setup +0.058 ns, hold +0.050 ns, DRC 0
  markers, LVS, antennas, IR drop 0.116%, and SIGNOFF PASS in
  `signoff run --release` on the same database (30 passed);
  `runs/signoff.csv` came from this run up to R032 (R030 record);
- the clock tree's spread: 0.349 ns at the slow corner on R030's final
  database and 0.356 ns on R032's (limit 0.40 ns; R028: 0.580 ns). The tree stage moves or
  buffers the register clock pins that hang far from their tree driver
  and balances the tree again after the SRAM taps (R030 record,
  sections 1 and 5); sign-off's clock skew reads 0.385 ns in R030 and
  0.367 ns in R032 (R028: 0.635);
- one uninterrupted `make signoff` at one commit with SIGNOFF PASS on
  the flow of 3bbda43: R029 (commit 6cf178b) gave R028's figures, and its
  `runs/signoff.csv` equalled R028's byte for byte (R029 record);
- the correlation of the flow's estimates with the routes, endpoint by
  endpoint, on R029's databases: both estimates pessimistic on deep
  logic and 0.3 to 1.7 ns optimistic on paths through nets that route
  round an SRAM (508 such nets; R029 record, section 4);
- SIGNOFF PASS on R028 (commit 3bbda43, `make signoff` from a clean
  checkout with an empty build folder): 29 groups passed, setup
  +0.095 ns, hold +0.043 ns, DRC 0 markers, LVS, antennas, IR drop
  0.12%, and SIGNOFF PASS in `signoff run --release` on the same
  database (30 passed); `runs/signoff.csv` came from this run up to R030. `make signoff`'s own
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
- integration notes (`doc/integration.rst`) with R032's insertion delays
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
- the DRC ECO stage routes again only the nets under the markers listed
  in `flow/drc_markers.txt`, which come from a sign-off run of the same
  database; a new marker on another database needs its own line, and a
  rerouted net can come out with the same geometry;
- the ECO's setup repair met RSZ-0074 on `net21225` in rounds 2 and 3
  of R030 and repaired those rounds without buffering (R030 record,
  section 3; R032's rounds did not meet it); the resizer's tree from a
  global route whose load shares the driver's routing cell is a tool
  limit, not worked round at its cause;
- detailed routing starts at -0.488 ns on the flow's own (fitted)
  global-route estimate in R032, not within about 0.1 ns of zero. The
  fitted estimate still reads the deep adders (33 to 39 levels) 0.4 to
  0.6 ns pessimistic, from the pin stubs of its short nets, which is how
  OpenROAD builds the estimate, and paths from the SRAM read registers
  0.2 to 0.3 ns optimistic (R032 record, sections 2 and 7). The repair at
  global route sizes cells only; allowed to buffer on the fitted
  estimate (trial B1, R032 record, section 7) it left -0.427 ns in 20
  minutes, not yet built clean. Trial S of the R030 record (repeaters
  in the SRAM gaps for signal nets) is not in the flow;
- the capacitance fit comes from R030's routes and is to be refitted
  after a change of floorplan, layers or routing adjustments; the layer
  resistances and the tree stage's clock wire figure are the platform's;
- setup at sign-off is +0.015 ns in R032, 0.043 ns less than R030's:
  the ECO rounds' reroutes move the slack by up to 0.5 ns between rounds
  (R032 record, section 5);
- 370 register clock pins of small gated trees remain more than 150 µm
  from their tree driver (none among the latest registers of R030);
- paths of 33 to 39 logic levels remain (the integrators' 33-bit
  difference, the lanes' and the rebuild unit's multiplier sums). They
  meet setup at sign-off (+0.113 ns for the integrators' difference and
  +0.191 ns for the rebuild multiplier sum in R032), but no RTL change
  has shortened them to about 20 levels;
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

The RTL is frozen at commit 1dd447b. Each change since the first freeze (commit 9e83d81)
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
| `ENABLE` and `LAST` sampled in every cycle from a step boundary until the next first voltage beat (commit 1dd447b) | the engine ignored a cleared `ENABLE`, a fabric reset and a new `LAST` while it waited for a step's first beat (bench `ctrl_sampling`) |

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
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make eco3`, `make drc`, `make final` | the flow up to that stage, in `build/flow/` (`eco` runs two ECO rounds, `eco3` a third, `drc` routes again the nets under the markers of `flow/drc_markers.txt`) |
| `make views` | GDS, LEF, netlists, SPEF and Liberty per corner, standalone SDCs and the pin order in `build/flow/views/` |
| `make check-xstate`, `make check-scan`, `make check-routes`, `make check-tree`, `make check-abstract`, `make check-views` | the project's own checks |
| `make picture` | the README's layout picture of a final database (`PICTURE_DB=`, `PICTURE=`) |
| `make report-crossings` | nets that must route round an SRAM, per SRAM (`CROSS_DB=` a stage database) |
| `make check-correlation-selftest` | the correlation report on a good pair of endpoint lists and on three faulty ones (`tests/cases/correlation/`) |
| `make report-correlation` | setup slack of sign-off's 20 worst endpoints on sign-off's extraction against the flow's global-route estimate (`CORR_DB=`, `CORR_FINAL=`, `CORR_SPEF=`) |
| `make rc-calibration` | the global-route estimate's wire capacitance per layer fitted to the extraction of a routed database (`RC_GRT_DB=`, `RC_ROUTE_DB=`) |
| `make check-rc-calibration-selftest` | the fit on a synthetic case and on two faulty ones (`tests/cases/rc_calibration/`) |
| `python3 flow/unit_cells.py` | logic cells per unit |

`.ci/run` calls `make ci`.
