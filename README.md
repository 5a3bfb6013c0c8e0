# xfmr_engine

`xfmr_engine` is the three-phase transformer engine of a real-time
electromagnetic-transient simulator chip. In every 2.5 µs simulation step
(355 cycles at 142 MHz) it integrates the limb fluxes of up to 16 saturating
transformers, returns their history currents to the network solver and,
when a limb changes segment on its magnetizing curve, rebuilds and sends the
transformer's Norton matrix. It is hardened as a flat IHP SG13G2 block with
eight 256x64 SRAMs on an L-shaped outline, whose notch holds the solver's
factorization block.

![layout](runs/R011_final_layout.png)

The block is **not signed off**. Run R011 took the frozen RTL through
detailed routing, two ECO rounds on the extracted database, the final
stage and the GDS, and a full `signoff run` judged it in both modes at
the slow, typical and fast corners (`signoff_R011c`, listed in
`runs/R011_routed.rst`). Runs R013 and R014 added a third and a fourth
ECO round on that database. R013's full run, made with `--record`, ended
SIGNOFF FAIL with 25 checks passed, four open on their pending rows (rtl,
slack, clocks, electrical) and one failed (record), only because its own
recording had emptied a pending row, which is now removed. R014's
sign-off judged only the layout and timing groups. A fifth round (R015)
made setup worse. Every miss is in `signoff/pending` with its figure. R011's stages ran on
the RTL of commit 9e83d81 with the flow of commits ad7625a (detailed
routing) to c0c376b (second ECO round and final stage); section 3 of its
record gives the commit of each stage.

## Targets and results

The table compares the specification's targets with the latest measured
results. Bench figures come from `signoff run` on the RTL of commit
9e83d81 (the frozen RTL). Timing figures come from `signoff_R014`, the
rest of the layout figures from `signoff_R013`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Step, 16 transformers, one rebuild | ≤ 355 cycles | 278 | met (bench) |
| History latency | ≤ 23 cycles | 21 | met (bench) |
| Rebuild with matrix sent | ≤ 150 cycles | 115 | met (bench) |
| Bit-exact against the model | every beat | 10 of 10 bench runs, RTL and both netlists | met |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | met |
| Clock, 142 MHz, slow corner, 5% OCV | setup WNS ≥ 0 | -0.186 ns, 9 endpoints (R014) | open |
| Hold, every corner | WNS ≥ 0 | +0.029 ns worst, both modes, all three corners (R014) | met |
| Size | about 32,000 cells | 46,665 logic cells | over plan, under the 64,000 ceiling |
| Starting utilization | 53% over the L | 53.06% (R010, R011) | met |
| Static IR drop | 3% per rail | 0.10% (VDD), 0.13% (VSS) (R013) | met |
| DRC | clean | clean (R013) | met |
| LVS | clean | clean (R013) | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | met |
| Power, sustained workload | not specified | 58.5 mW (R013) | for information |

## What is closed and what is open

Closed at this commit:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`);
- bit-exact reference model (`model/`) and its cases (`tests/cases/`);
- full RTL at four lanes, every unit at full size (`rtl/`), with every SRAM
  input driven from a register of its own;
- self-checking top-level testbench, ten runs in 28 s, all passing on the
  RTL and on both netlists (`tb/`), with coverage on at 99.8% of lines and
  branches and three reasoned exclusions;
- constraints for the `func` and `shift` modes (`constraints/`);
- the flow to GDS (`flow/`, `Makefile`): L floorplan, SRAM pairs with
  blocked channel middles, pins in the written order, power grid, scan
  chains, placement, clock trees with early SRAM taps and a matched fabric
  tree, repair at both corners, global and detailed routing, antenna
  repair, fill, two ECO rounds on the extracted routed database, final
  database, GDS and hand-off views;
- own checks: four-state reset simulation (`tests/xstate/`), scan shift
  simulation of all eight chains (`tests/scan/`), floorplan, utilization and
  scan targets (`flow/check_floorplan.tcl`), abstract check of the LEF
  (`flow/check_abstract.tcl`), each seen to fail once on a bad input;
- in R013's sign-off: DRC, LVS, grid, macros, placement, routing, antennas,
  IR drop, power, equivalence, gate-level simulation, crossings, clocks
  except one port register, hold in every mode and corner;
- on R011's final database: the hand-off views (`make views`), the
  abstract check, the scan shift simulation of all eight chains and the
  floorplan check pass.

Open (each with its figure in `signoff/pending`):
- setup at the slow corner: -0.186 ns over 9 endpoints after four ECO
  rounds (R014), all in the output stage's history sum (24 levels); the
  AXI window's write path to the SRAM write enables meets since round 4;
- one SRAM output 0.93 fF over its capacitance limit after rerouting
  (R013, R014); the slew misses of R011 are gone;
- one port register (`mem_enable[6]`) 0.601 ns from the clk_core mean
  (R014): its re-tap went to a far tree buffer, and the leaf buffer that
  then cured its clock slew made it late; a re-tap needs a buffer of its
  own beside the register;
- the committed flow, with the ECO rounds as they stand now and the
  back-to-back SRAM pairs 10 um apart (commit 79e3f81), has not completed
  a run from a clean checkout; R012, its first try, was stopped in
  detailed routing;
- the `rtl` check: synthesis removes a constant register bit in three
  rebuild multipliers, and the check starts the RTL's copy from a free
  value;
- sign-off's DRC notes that it did not check density, and it does not
  look inside the kit's SRAMs;
- the design is about 1.5 times the planned cell count;
- mutants pass their bars (29 of 30, and 16 of 20 in control logic), with
  five survivors and no better test. By reasoning, not proof, none changes
  a port within a bench run:
  - bit 14 of the deferral counter, which needs at least 1,093 steps; a run
    of 1,100 steps caught it but took three times the bench's 40 s budget;
  - the divider's last-iteration condition, since the quotient is read only
    after `done`;
  - the divider's `start` term in `done`, since no division starts in the
    last busy cycle of the one before;
  - the window-data capture condition, since the slave serves one access at
    a time and a fabric reset blocks issue before it clears the data;
  - the stall term of a history clock-gate enable, since the history link is
    empty again before the stall could hold that cycle;
- the unit testbench `axi_regs_tb` (`tests/unit/run_host.sh`) fails: a core
  reset pulse that only one synchronizer sample sees lets the port close
  signal reopen for one cycle before the logic enters reset, and a fabric
  clock edge can miss the pulse. The specification gives no minimum reset
  pulse width. The RTL is unchanged since the freeze, and the top-level
  bench passes.

## RTL freeze

The RTL is frozen at commit 9e83d81, after the changes that placement, the
clock tree and routing called for (runs R006 to R010). At that commit the
bench, coverage and mutants pass. A later RTL change needs a reason from a
report, a review or a failing test.

## Lane count

Trial synthesis gave about 45,600 mapped cells at four lanes, and each lane
costs about 3,200 cells. Three lanes would come nearest to 32,000 (about
42,400) but put the history latency at exactly 23 cycles, the limit, so no
pipeline stage could be added for timing. Four lanes are kept, with
21 cycles measured.

## Using it

The project needs the installed `signoff` command (the sign-off tool of this
machine), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, four-state check, `signoff --only lock,design,bench,coverage,mutants`, flow through placement with its checks, `signoff --early`, scan shift simulation |
| `make signoff` | every result from the committed files to GDS and the hand-off views, then `signoff` and the own checks (hours) |
| `make bench` | the testbench through `signoff` |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow up to that stage, in `build/flow/` |
| `make views` | LEF, Liberty per corner, netlist, SPEF and SDC in `build/flow/views/` |
| `make check-xstate`, `make check-scan`, `make check-abstract` | the project's own checks |

`.ci/run` calls `make ci`.
