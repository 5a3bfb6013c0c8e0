# xfmr_engine

`xfmr_engine` is the three-phase transformer engine of a real-time
electromagnetic-transient simulator chip. In every 2.5 µs simulation step
(355 cycles at 142 MHz) it integrates the limb fluxes of up to 16 saturating
transformers, returns their history currents to the network solver and,
when a limb changes segment on its magnetizing curve, rebuilds and sends the
transformer's Norton matrix. It is hardened as a flat IHP SG13G2 block with
eight 256x64 SRAMs on an L-shaped outline, whose notch holds the solver's
factorization block.

![placed layout](runs/R006_place_layout.png)

The block is **not signed off**. The design is at the trial-netlist stage:
full RTL, testbench, constraints and a placed database on the L floorplan.
Clock trees, routing, GDS and the full sign-off run are still open.

## Targets and results

The table compares the specification's targets with the latest measured
results. Bench figures come from `signoff run --only design,bench` on the
RTL of commit efb2658. Layout figures come from run R006 (`runs/`), which
placed the same RTL.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Step, 16 transformers, one rebuild | ≤ 355 cycles | 278 | met (bench) |
| History latency | ≤ 23 cycles | 21 | met (bench) |
| Rebuild with matrix sent | ≤ 150 cycles | 115 | met (bench) |
| Bit-exact against the model | every beat | 10 of 10 bench runs | met (bench) |
| Clock | 142 MHz, slow corner, 5% OCV, 0.21 ns | WNS -0.67 ns at placement (R006) | open |
| Hold | fast corner, 0.05 ns | not built (no clock tree yet) | open |
| Size | about 32,000 cells | 48,138 logic cells | over plan, under the 64,000 ceiling |
| Starting utilization | 53% | 52.95% over the L | met |
| Static IR drop | 3% per rail | not analysed | open |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | met at placement |

## What is closed and what is open

Closed at this commit:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`);
- bit-exact reference model (`model/`) and its cases (`tests/cases/`);
- full RTL at four lanes, every unit at full size (`rtl/`);
- self-checking top-level testbench, ten runs, all passing (`tb/`);
- constraints for the `func` and `shift` modes (`constraints/`);
- flow through synthesis, L floorplan, macros, pins, power grid, scan and
  placement (`flow/`, `Makefile`), with the early sign-off run passing its
  constraint checks on the placed database;
- own checks: four-state reset simulation (`tests/xstate/`), scan shift
  simulation of all eight chains (`tests/scan/`), floorplan and scan targets
  (`flow/check_floorplan.tcl`).

Open:
- placed setup timing is not yet within the 0.35 ns aim (run R006: -0.67 ns,
  47 endpoints, on 40-bit adds in the lanes, the output sum and the
  integrator; the SRAM enable arbitration must also come from flip-flops
  before the SRAM clocks are tapped early);
- clock trees, routing, antenna repair, fill, GDS, LEF and Liberty views;
- the full `signoff` run, coverage, IR drop, DRC and LVS (`signoff/pending`);
- the design is about 1.5 times the planned cell count;
- four mutants survive the bench at commit efb2658 (the mutants check still
  passes its bars): bit 14 of the deferral counter, extra table reads, a
  divider control condition and the window-data capture condition. None
  changes a port within a bench run's length, and no better test has been
  written yet.

## Lane count

Trial synthesis gave about 45,600 mapped cells at four lanes, and each lane
costs about 3,200 cells. Three lanes would come nearest to 32,000 (about
42,400) but put the history latency at exactly 23 cycles, the limit, so no
pipeline stage could be added for timing. Four lanes are kept, with
21 cycles measured.

## Using it

The project needs the installed `signoff` command (the sign-off tool of this
machine), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, OpenROAD, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, four-state check, `signoff --only lock,design,bench,mutants`, flow through placement with its checks, `signoff --early`, scan shift simulation |
| `make bench` | the testbench through `signoff` |
| `make place` | synthesis to the placed database in `build/flow/db/` |
| `make check-xstate`, `make check-scan` | the project's own checks |

`.ci/run` calls `make ci`.
