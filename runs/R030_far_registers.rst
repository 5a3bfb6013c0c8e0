..
   ==========================================================================
   R030_far_registers.rst : far registers in the tree stage, second balance
   ==========================================================================

==============================================================
R030 Far registers in the tree stage and a second tree balance
==============================================================

R030 is ``make signoff`` from a fresh clone with ``build/`` linked to an
empty folder, at the Makefile's 8 threads. The clone was made at commit
e370cbb, whose tree stage moves or buffers the registers that hang far
from their tree driver and balances the tree a second time after the
SRAM taps (section 1). Its ECO stage stopped in the second round with
the resizer's RSZ-0074 (section 3); commit 933c7d1 lets the ECO's setup
repair go on without buffering after that error, and the clone, moved
to 933c7d1, ran ``make signoff`` again. 933c7d1 changes only
``flow/scripts/eco.tcl``, so the stamps up to detailed routing (whose
keys hash their inputs) were kept, and the ECO stage and all after it
ran at 933c7d1. Its first sign-off failed on one DRC marker; commit
1e857bb adds a DRC ECO stage (section 4), and the clone, moved to
1e857bb, ran ``make signoff`` again from that stage, keeping the earlier
stamps. A clean build of 933c7d1 was started beside it and stopped in
detailed routing once the DRC marker was known. The RTL is that of
commit 1be630b.

1. The tree stage
=================

Cause, from the R027 record (sections 2 and 4): the tree stage left
five registers on ``clknet_6_56__leaf_clk_core_regs``, a net of the
tree's sixth level whose other loads are leaf buffers, up to 727 µm from
its driver; the first ECO round gave them leaf buffers at the far end of
that net, and they became the latest registers of the block (3.05 ns at
the slow corner, a spread of 0.580 ns on R028).

Change (commit e370cbb, ``flow/scripts/cts.tcl`` and
``flow/settings.tcl``):

- after the gap repeaters, a register clock pin more than ``far_reach``
  (150 µm) from the tree buffer that drives it moves to the nearest net
  of the same tree whose driver lies at most half as far
  (``far_ratio``), on its own side of every SRAM, that arrives from the
  old driver's time to 0.30 ns after it (``far_late``) and that drives
  fewer than eight pins; where there is none, the register gets an
  ``sg13g2_buf_8`` of its own beside it, fed from the nearest net of the
  same tree that arrives at most 0.50 ns earlier (``far_early``), and
  the balancing delays that branch;
- after the SRAM taps, the tree is balanced a second time: each tap
  loads an upper tree net with a buffer and a long wire, which made the
  registers below later (the latest from 2.700 ns after the first balance
  to 2.754 ns at the end of the stage in trial Q);
- the stage's report (``cts_tree.txt``) counts the register clock pins
  still more than 150 µm from their driver.

On R028's placement the step found 436 such pins; it moved 17 and
buffered 49, among them all five of ``clknet_6_56``:

.. code-block:: text

   far register g_lane[1].u_lane.u_mult.product[28]: 727 um from clkbuf_6_56__f_clk_core_regs (1.944 ns),
     buffered from clkbuf_leaf_135_clk_core (1.662 ns, 65 um)
   far register g_lane[1].u_lane.u_mult.product[26]: 526 um from clkbuf_6_56__f_clk_core_regs (1.944 ns),
     buffered from delaybuf_83_clk_core (1.531 ns, 59 um)
   far register u_mag0.rdata[15]: 479 um ..., moved to clkbuf_leaf_398_clk_core_regs (2.176 ns, 70 um)
   far register u_mag1.rdata[47]: 441 um ..., moved to clkbuf_leaf_396_clk_core_regs (2.171 ns, 94 um)
   far register g_limb[2].u_integrator.base_load: 294 um ..., moved to clkbuf_leaf_250_clk_core_regs (2.068 ns, 43 um)
   far registers: 17 moved, 49 buffered, 370 kept

The 370 kept pins are registers of small gated trees (the rebuild
unit's entry gates, the output stage's history gates, the coefficient
write-data clones) whose tree has no other net within half the
distance; the furthest is 497 µm from its driver. None of them is among
the latest registers on R030's routes.

Trials on R028's placement (the stage from ``3_3_place.odb`` of R029,
4 threads for Q and R, 2 and 3 for T and T2), judged after the tree and
at global route, with the tree figures on placement estimates after the
tree and on global-route estimates at global route (``tree_report.tcl``
with ``TREE_ESTIMATE=global_routing``):

=============================  =========  =========  =========  =========  =========
Figure                         R028/R029  trial Q    trial R    trial T    trial T2
=============================  =========  =========  =========  =========  =========
far-register step              no         yes        yes        yes        yes
second balance                 no         no         yes        yes        yes
balance window / step (ns)     0.25/0.10  0.25/0.10  0.25/0.10  0.20/0.10  0.20/0.13
tree: min / mean / max (ns)    2.436 /    2.459 /    2.558 /    2.775 /    2.378 /
                               2.581 /    2.598 /    2.673 /    2.863 /    2.475 /
                               2.713      2.754      2.816      3.010      2.608
tree: spread (ns)              0.277      0.295      0.258      0.235      0.230
balance buffers                136        142        172        394        186
after the tree's repair:       -0.203 /   -0.126 /   -0.036 /   not run    -0.100 /
setup / hold (ns)              +0.039     +0.040     +0.045                +0.038
global route: setup WNS (ns)   -0.863     -0.789     -0.735     not run    -0.804
global route: setup TNS (ns)   -15.79     -14.65     -13.13     not run    -14.97
global route: hold WNS (ns)    +0.046     +0.037     +0.042     not run    +0.050
global route: overflow         0          n/a        0          not run    n/a
global route: tree spread      0.457      0.427      0.399      not run    0.441
=============================  =========  =========  =========  =========  =========

Trial R is commit e370cbb. Trial T narrowed the balance window to
0.20 ns: each pass's delay buffers came out slower than the 0.10 ns step
that the balancing assumes, the latest register moved from 2.816 to
3.010 ns and the mean insertion rose by 0.19 ns for a spread 0.023 ns
narrower, so it was stopped after the tree. Trial T2 took a step of
0.13 ns, closer to the 0.12 to 0.20 ns that the routed ``sg13g2_buf_2``
delay buffers show at the slow corner; the tree came out 0.2 ns earlier,
but at global route its spread (0.441 ns) and setup (-0.804 ns) were
worse than trial R's, so it did not go into the flow. n/a: not read from
that trial's log.

2. Stages
=========

==============================  ==========  =====================================
Stage                           Minutes     Result
==============================  ==========  =====================================
Synthesis to placement          6           as R028
Tree and its repair             6           clk_core 2.558 to 2.816 ns on
                                            placement estimates; setup
                                            -0.036 ns, hold +0.045 ns
Global route and repair         7           no overflow, setup -0.735 ns,
                                            hold +0.042 ns
Detailed route, antennas        50          26,141 violations after the first
                                            iteration; one short to VSS on
                                            Metal5 at (446, 1478) µm stayed
                                            to the end and through three
                                            antenna rounds
ECO round 1 (at 933c7d1)        11          -0.269 ns, repaired -0.029 ns;
                                            no clock leaf buffer needed
ECO round 2                     7           -0.076 ns, RSZ-0074, repaired
                                            +0.083 ns without buffering
ECO round 3                     7           +0.044 ns, RSZ-0074, repaired
                                            +0.058 ns without buffering
Final                           1           setup +0.058 ns, hold +0.050 ns
==============================  ==========  =====================================

Each ECO round's routing ended without violation, the short of the first
routing among them. The final stage's report, on the flow's extraction
at sign-off's capacitance factors:

.. code-block:: text

   setup WNS, slow               0.058 ns
   setup TNS, slow               0.000 ns
   hold WNS, fast                0.050 ns
   slack    arrival  levels ends    startpoint                                   endpoint
      0.058    9.142     33      1  u_rebuild.g_lane[*].u_mult.stage2_upper_carry[*]$_SDFF_PN0_/Q u_rebuild.g_lane[*].result_q[*]$_DFF_P_/D
      0.154    9.380     39      1  g_lane[*].u_lane.u_mult.stage2_upper_carry[*]$_DFFE_PN_/Q g_lane[*].u_lane.u_mult.product[*]$_DFFE_PN_/D
      0.215    8.975     17      1  u_mag1.rdata[*]$_DFFE_PP_/Q                  g_limb[*].u_integrator.seg_new[*]$_DFFE_PP_/D
      0.238    8.844      7      1  u_rebuild.g_lane[*].slot_q[*][*]$_DFF_P_/Q   u_rebuild.g_lane[*].old_value[*]$_DFF_P_/D
      0.241    9.106     36      1  g_limb[*].u_integrator.offset_old[*]$_DFF_P_/Q g_limb[*].u_integrator.difference[*]$_DFF_P_/D

The final database, drawn by ``make picture`` (cells coloured by
placement density, the SRAMs in dark red, rulers over each edge's pins):

.. image:: R030_final_picture.png

3. RSZ-0074 in the ECO's setup repair
=====================================

At e370cbb the second ECO round stopped inside ``repair_timing``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place21225/X'
     and net 'net21225' at grid (1486800, 1486800): found route to 1 pins, expected 2

``net21225`` is a ``sg13g2_buf_2`` at (1487.6, 1484.0) µm driving two
``o21ai_1`` inputs at (1486.1, 1487.3) and (1487.0, 1479.7) µm: one load
in the driver's 7.2 µm routing cell, one in the cell below, with three
guides that cover both cells. The resizer's rebuffering builds a net's
tree from its global route once the parasitics come from routing (the
ECO reads the extraction), and it did not count the load that shares the
driver's cell. A first attempt, a separate incremental global route
between ``repair_design`` and ``repair_timing`` (trial U, on R030's
``5_3_eco.odb``), stopped on the same net, so the net's routes were not
the cause. Commit 933c7d1 catches the error and runs the same setup
repair again with ``-skip_buffering`` from where it stopped; the log
says so (``eco: setup repair stopped with RSZ-0074, repeated without
buffering``). Any other error still stops the stage. In R030 rounds 2
and 3 met it on the same net, and their repairs reached +0.083 and
+0.058 ns by resizing alone (7 and 16 cells). R028's rounds did not meet
it, so the change leaves R028's flow as it was.

4. Sign-off
===========

The first full ``signoff run signoff/xfmr_engine.toml --record`` of
``make signoff`` at 933c7d1 (every group, ``func`` and ``shift``, slow,
typical and fast; 42 minutes, DRC 2,389 s) failed on one DRC marker:

.. code-block:: text

   SIGNOFF FAIL xfmr_engine (not signed off): 28 passed; failed: drc;
     not applicable: frozen, rebuilt, levels, faults, record
   FAIL  drc   3 of 4 items passed, 2389 s
     fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
       at (1526.88, 1009.93) in xfmr_engine

   setup_slack_func_slow_1p08V_125C_ns    0.058178   (flow's final: 0.058)
   hold_slack_func_fast_1p32V_m40C_ns     0.050348
   hold_slack_shift_fast_1p32V_m40C_ns    0.050344
   clock_skew_ns                          0.385      (R028: 0.635)
   port_skew_ns                           0.188
   clock_slew_ps                          63.97
   ir_drop_pct                            0.1155
   drc_violations                         1
   power_mw                               60.03
   die_area_um2                           4,233,212.928
   logic_cells                            46,427

The marker is an edge pair of two corners 0.2099 µm apart inside one
net's Metal2: a Via1 and a Via2 stacked on a pin of the ``a21o_1``
``_127762_``, whose enclosures (0.21 µm wide) and the 0.20 µm wire
meet in 5 nm steps. The router's own check ended without violation on
the same routes. Commit 1e857bb adds a scripted stage between the third
ECO round and the final database (``make drc``,
``flow/scripts/drc_eco.tcl``): for each marker listed in
``flow/drc_markers.txt``, the signal nets of the cells under it lose
their wires, keep their guides and are routed again. It stops on a
marker line it cannot read and on a marker with no cell under it (both
seen to fail on such lines in trial V), and on a net left without a
wire. On R030's routes it took the four nets of ``_127762_``
(``net24232``, ``_022060_``, ``_044824_``, ``_044826_``) and routed
them again; the router ended with no violation (trial V, then the
stage). The clone, moved to 1e857bb, ran ``make signoff`` again from
that stage, and its second full sign-off read:

.. code-block:: text

   SIGNOFF PASS xfmr_engine: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record
   PASS  drc          3 of 3 items passed, 2404 s

   setup_slack_func_slow_1p08V_125C_ns    0.058178   (flow's final: 0.058)
   hold_slack_func_fast_1p32V_m40C_ns     0.050348   (flow's final: 0.050)
   hold_slack_shift_fast_1p32V_m40C_ns    0.050343
   clock_skew_ns                          0.385
   port_skew_ns                           0.188
   clock_slew_ps                          63.97
   ir_drop_pct                            0.1155
   drc_violations                         0
   power_mw                               60.03
   die_area_um2                           4,233,212.928
   logic_cells                            46,427
   mutants_percent                        96.7     (control logic: 85.0)

Timing is that of the first run to the picosecond: the four rerouted
nets are short. ``runs/signoff.csv`` is this run's record. Sign-off's
notes are R028's: slow and fast extraction at 1.12 and 0.88 of nominal
capacitance, LVS with the SRAMs as black boxes, no density check, and
the four mutant survivors 21, 99, 100 and 109. CI from a clean clone of
1e857bb with an empty HOME: 7 passed, 0 failed.

**Release run.** ``signoff run signoff/xfmr_engine.toml --release`` on the
same database, in the same clone with R030's ``runs/signoff.csv``, read
SIGNOFF PASS: 30 groups passed, record 18 of 18 against
``runs/signoff.csv``; frozen, rebuilt, levels and faults not applicable.

5. The tree on the routes
=========================

The project's tree check (``tree_report.tcl``, slow corner), on R029's
and R030's routed databases before any ECO round (with the first
round's extraction) and on R030's final database (with its
extraction):

.. code-block:: text

   clk_core registers, slow     pins      min     mean      max   spread
   R029, routed, before ECO     7861    2.550    2.718    2.945    0.395
   R029 (= R028), final         7861    2.473    2.633    3.053    0.580
   R030, routed, before ECO     7861    2.670    2.819    3.047    0.376
   R030, final                  7861    2.585    2.728    2.934    0.349

   R030, final, slow corner       pins      min     mean      max   spread
   clk_core port registers         476    2.632    2.783    2.904    0.272
   SRAM clock pins                   8    1.262    1.519    1.766    0.504
   clk_fabric registers            174    2.561    2.742    2.817    0.256

   clk_core register spread                    0.349    0.400  pass
   clk_core port registers from the mean       0.176    0.500  pass
   clk_fabric port registers from the mean     0.180    0.500  pass

The latest registers on R030's final routes are ``u_mag0.rdata[*]``
around (780 to 815, 525 to 537) µm at 2.934 ns, on an ordinary leaf of
the tree; the earliest are rebuild-unit registers behind a clone of its
datapath gate at 2.585 ns. The mean insertion rose from 2.633 to
2.728 ns with the second balance (172 balance buffers against
R028's 136). The SRAM clock pins now run 0.96 to 1.47 ns ahead of the
registers' mean (R028: 1.02 to 1.29 ns), since the second balance
delays some of the nets that the taps hang on.

6. Trial S: signal repeaters in the SRAM gaps
=============================================

Section 4 of the R029 record found the other half of the closure plan's
correlation question: 508 signal nets of R029's routes have pins on both
sides of an SRAM, which no vertical wire can cross, and the worst routed
endpoints are paths through such nets that both estimates pass by 0.3
to 1.7 ns. Trial S put the loads of each such net across each SRAM
behind an ``sg13g2_buf_4`` in the gap at the SRAM's nearer end, just
past the SRAM on the loads' side (the clock tree's gap repeaters, applied
to signal nets), so that the estimates count the detour and the repairs
size the path for it: once in placement before ``repair_design`` (399
repeaters in three passes) and once after the tree's ``repair_design``
(166). It ran from R029's scan database with the flow of commit e370cbb
(R030's tree stage) and the change, through detailed routing and the
first ECO extraction, at 4 threads. ``runs/R030_trial_S_signal_gaps.patch``
is the change. The comparison that counts is with R030's own routes
before the first ECO round (same tree stage, 8 threads), read the same
way (``endpoint_slack.tcl`` on the extraction, ``make report-crossings``):

=================================  ==========  ==========  ==========
Figure                             R029        R030        trial S
=================================  ==========  ==========  ==========
signal nets across an SRAM,        508         504         92
routed
global route: setup WNS / TNS      -0.863 /    -0.735 /    -0.788 /
(ns)                               -15.79      -13.13      -11.99
global route: hold WNS (ns)        +0.046      +0.042      +0.050
routed, extracted: setup WNS       -0.589      -0.268      -0.273
routed, extracted: setup TNS       -4.83       -1.47       -1.35
routed, extracted: failing         30          13          9
endpoints
routed minus placement estimate,   -0.769      -0.435      -0.481
20 worst routed endpoints (ns)
=================================  ==========  ==========  ==========

Most of the gain from R029 to trial S came with R030's tree stage:
``creg_win_rdata[34]``, R029's worst routed endpoint at -0.589 ns, reads
-0.034 ns on R030's routes, whose clocks arrive differently at its
gated capture registers. On top of the tree change the gap repeaters
took the nets across an SRAM from 504 to 92 and the failing endpoints
from 13 to 9, but not the worst endpoint (-0.268 against -0.273 ns), and
the estimates still pass the worst routed endpoints: the lanes'
``voltage[29]`` reads +0.553 ns on the placement estimate and -0.273 ns
routed in trial S. The 92 nets still across an SRAM are those whose
repeater's own net crosses the next SRAM of a column after the third
pass. The global-route estimate stays about 0.6 ns pessimistic on the
deep integrator paths, so trial S too would start detailed routing at
about -0.8 ns on that estimate. Trial S is not in the flow. Trial W
repeated it on R030's scan database at the later commit 1e857bb (whose
changes lie after routing) through global route and read the same
figures as trial S.
