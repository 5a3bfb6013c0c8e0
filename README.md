# xfmr_engine

`xfmr_engine` is the three-phase transformer engine of a real-time
electromagnetic-transient simulator chip. In every 2.5 µs simulation step
(355 cycles at 142 MHz) it integrates the limb fluxes of up to 16 saturating
transformers, returns their history currents to the network solver and,
when a limb changes segment on its magnetizing curve, rebuilds and sends the
transformer's Norton matrix. It is hardened as a flat IHP SG13G2 block with
eight 256x64 SRAMs on an L-shaped outline, whose notch holds the solver's
factorization block.

![layout](runs/R034_final_picture.png)

R034's final database (`make picture`): the eight SRAMs in dark red, the
cells coloured by placement density from blue to red, the notch free at
the lower right. The white rulers span the pins of each edge: the register
access, clocks, resets and test pins on the top edge, the history and
matrix outputs on the notch's horizontal edge and the voltage inputs on
its vertical edge (each ruler is labelled with its length in µm).

The block **signs off at commit 0346842** with the RTL of commit 1dd447b.
Run R034 built it with `make signoff` from a clean clone into an empty
build folder (8 threads) without a stop, and its `signoff run --record`
reads SIGNOFF PASS (29 passed). `signoff run --release` of the same
database at commit 00003e2, which adds the bench test `ctrl_stall` and
changes documents, reads SIGNOFF PASS (30 passed). The commits after
00003e2 change only run records and documents (R034 record).

**Release 1.0** is commit 711dbeb (R024, on the RTL of commit 1be630b).

## Targets and results

The table compares the specification's targets with R034's release run
(the RTL of commit 1dd447b, the layout of commit 0346842, `signoff run
--release` at commit 00003e2). CI from a clean clone of commit 00003e2
with an empty HOME: 7 passed, 0 failed.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Step, 16 transformers, one rebuild | ≤ 355 cycles | 279 | met (bench) |
| History latency | ≤ 23 cycles | 22 | met (bench) |
| Rebuild with matrix sent | ≤ 150 cycles | 115 | met (bench) |
| Bit-exact against the model | every beat | bench 16 of 16 items on the RTL, gate-level simulation 24 of 24 items on the synthesized and final netlists | met |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 17 of 20 | met |
| Clock, 142 MHz, slow corner, 5% OCV | setup WNS ≥ 0 | +0.062 ns at sign-off | met |
| Hold, every corner | WNS ≥ 0 | +0.051 ns at sign-off, fast corner, both modes | met |
| Clock tree, ordinary registers | spread ≤ 0.4 ns, slow | 0.373 ns, tree check on each corner's own extraction at sign-off's capacitance factor, no derate (fast corner 0.158 ns) | met |
| Port registers from their clock's mean | ≤ 0.5 ns (sign-off) | 0.116 ns (clk_core), 0.069 ns (clk_fabric), slow corner, tree check; sign-off's port skew 0.116 ns | met |
| Die area | ≤ 4,250,000 µm² | 4,233,213 µm² at sign-off | met |
| Size | about 32,000 cells | 46,446 logic cells at sign-off | over plan, under the 64,000 ceiling |
| Starting utilization | 53% over the L | 53.60%, held to 53% within one point by the floorplan check | met |
| Static IR drop | 3% per rail | 0.116% | met |
| DRC, LVS | clean | clean; SRAM insides and density not checked | met |
| Power, sustained workload | not specified | 59.6 mW, typical corner | for information |
| Detailed routing start | setup within about 0.1 ns of zero on the flow's estimate | -0.086 ns on the fitted global-route estimate | met |

## What is closed and what is open

Closed at this commit:
- sign-off: SIGNOFF PASS in R034, one uninterrupted `make signoff` of
  commit 0346842 (`runs/signoff.csv`); the DRC ECO stage routes a net
  named in `flow/drc_markers.txt` again and sizes its driver up one
  step;
- the RTL samples `CTRL` in every cycle from a step boundary until the
  next first voltage beat: clearing `ENABLE` or a fabric reset stops an
  engine that waits for that beat, and a `LAST` written after a boundary
  applies to the next step (commit 1dd447b). The bench's
  `ctrl_sampling` test fails on the previous RTL in every part and
  passes (R033 record, section 1), and `ctrl_stall`, which changes
  `CTRL` while a held history beat stalls the engine after a boundary,
  fails on it with 200 errors and passes;
- detailed routing starts at -0.086 ns on the flow's own estimate: the
  global-route estimate takes a wire capacitance per layer fitted to
  routed extraction (`make rc-calibration`,
  `runs/R030_rc_calibration.txt`, self-test
  `make check-rc-calibration-selftest`), and the setup repair at global
  route may insert buffers (R033 record, section 3);
- the floorplan check holds the starting utilization over the L at 53%
  within one percentage point (53.60% in R034; seen to fail at 56.06%);
- the tree check reads each corner's own extraction, scaled as sign-off
  scales it (slow spread 0.373 ns in R034; R033's 0.365 ns on the nominal
  extraction it read before);
- global routing without overflow, detailed routing without violation,
  three scripted ECO rounds on the flow's extraction at sign-off's
  capacitance factors, and a scripted DRC ECO stage;
- hand-off views per corner with the Liberty view check and the
  abstract check and their self-tests, and the integration notes
  (`doc/integration.rst`) with R034's insertion delays, port budgets,
  resets, scan chains, power grid and power;
- the interface specification and the plan state the design's behaviour
  on the points listed in the R033 record, section 6.

Open:
- the router's own check passed the short between a signal wire and a
  supply strap that sign-off found on R033's first final database; the
  DRC ECO stage routes the net again from a listed marker, and the cause
  in the router is not known;
- while a stall holds the engine after a step boundary, a cleared
  `ENABLE` takes effect when the stall clears; the bench test
  `ctrl_stall` covers it after a step without a rebuild, and after a
  rebuild the boundary itself waits for the held history beat, which no
  bench test checks;
- paths of 33 to 39 logic levels remain in the integrators' difference
  and the lanes' and rebuild unit's multiplier sums; they are not among
  the ten worst families at sign-off, but synthesis maps wide adders as
  ripple chains even where the RTL builds a prefix tree (ABC's area
  script has no delay target);
- the design is about 1.45 times the planned cell count, and
  `flow/unit_cells.py` fails its own 3% check (the kept units add up to
  6.4% more cells than the flat synthesis);
- sign-off's mutant draw has four survivors (see "Mutants");
- the DRC ECO stage routes again only the nets under the markers listed
  in `flow/drc_markers.txt`, which come from R030's and R033's sign-offs; on R033 and
  R034 the listed M2.b marker lies on a clock-gate clone whose four nets are
  routed again, and a new marker needs its own line;
- the ECO's setup repair retries without buffering where the resizer
  stops with RSZ-0074 (R030; R032 to R034 did not meet it), and the
  cause, a global route whose load shares the driver's routing cell, is
  not worked round;
- the capacitance fit is R030's, and is to be refitted after a change of
  floorplan, layers or routing adjustments;
- register clock pins of small gated trees more than 150 µm from their
  tree driver are kept;
- sign-off's DRC does not check density and does not look inside the
  kit's SRAMs.

The trial patch `runs/R030_trial_S_signal_gaps.patch` (signal repeaters
in the SRAM gaps) applies to commit 933c7d1. No layout since uses it, and
neither the build nor CI reads it.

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

The mutant checks of R034 (release run at commit 00003e2) and of CI at
commit 00003e2 leave four survivors: 21 (bit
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
