..
   ==========================================================================
   R026_eco_diodes_clean_build.rst : ECO fixes on the gate-clone tree
   ==========================================================================

==================================================
R026 ECO fixes on the gate-clone tree, clean build
==================================================

R025 (commit 618b9f0) routed the gate-clone tree without violation, but
its ECO rounds failed: the second round's setup repair strung 64
one-input buffers along an integrator path, and the leaf buffers of three
rounds stacked at one place. R026 puts the tree change back, changes the
ECO stage where R025's and trial F's reports show the causes, and runs
``make signoff`` from a fresh checkout with an empty build folder at the
Makefile's 8 threads. The RTL is that of commit 1be630b.

The ECO changes, all in ``flow/scripts/eco.tcl``:

- **Leaf groups** (commit 3bd11f2). The slow clock pins of one net are
  split along the longer side of their box at the widest gap while that
  side exceeds ``eco_leaf_span`` (100 µm), and each group gets its own
  leaf buffer at its centre. R025's rounds put one buffer at the centre
  of five pins from y 232 to 947 µm, in each round again.
- **Driver buffers keep the route's name** (commit 3bd11f2). A buffer
  beside a weak driver takes the driver's place on the routed net, and
  the driver moves to the new short net. The repair reads extracted
  parasitics by net name, so in R025 the driver kept the extracted load
  of the whole route (0.302 pF on ``u_mag1.rdata[20]`` to a buffer beside
  it) and the repair worked against a load that was no longer there.
- **Rebuffer chains** (commit 3bd11f2). Each inner buffer of a chain of
  one-input ``rebuffer*`` cells that the round's setup repair made comes
  out again before legalization, as ``remove_rebuffer_chains`` does at
  placement and after the tree.
- **Antenna diodes** (commit f044d5e). The diodes are taken off their
  nets for the repair and put back on the same nets before legalization
  (section 2).

1. Trial F: the first three changes on R025's routes
====================================================

Trial F ran the three ECO rounds of commit 3bd11f2 on R025's routed
database (``5_2_route``, the same as this clean build's, section 3) at
8 threads, each round on the extraction of the round before, and one
extraction after the third. Setup and hold are the flow's figures on its
own extraction (OpenRCX at 1.12 and 0.88 of nominal capacitance):

===========================  ==========  ==========  ==========  ==========
Round                        setup WNS   setup TNS   hold WNS    R025 setup
                             (ns)        (ns)        (ns)        WNS (ns)
===========================  ==========  ==========  ==========  ==========
1, on the routes             -0.366      -4.206      -0.015      -0.366
1, repaired                  -0.058      -0.070      +0.051      -0.058
2, on round 1's routes       -0.657      -7.884      -0.143      -1.547
2, repaired                  -0.353      -5.720      +0.050      -0.656
3, on round 2's routes       -1.029      -17.022     +0.050      -3.238
3, repaired                  +0.002      0.000       +0.050      -2.828
after round 3                -0.979      -4.106      +0.050      n/a
===========================  ==========  ==========  ==========  ==========

The flow's setup figures include the paths from ``scan_en`` into the
scan enables, which the ECO constrains with a 2.0 ns input delay so that
its hold repair sees the scan paths; sign-off holds ``scan_en`` constant
in both modes and does not time them. Round 2's repaired -0.353 ns is
such a path; its worst register path stood at +0.074 ns.

The leaf groups worked: round 1 put four leaf buffers on the five slow
clock pins (R025: one), and the extractions after rounds 1, 2 and 3
found no register clock pin over 0.150 ns at the slow corner (R025: 5 in
each). Round 1's repair made chains as well: 36 inner buffers came out.
No round strung a chain after that.

After round 3 every path met setup by +0.101 ns or more but one group:
``u_mag1.rdata[*]`` into the integrators' ``seg_new`` at -0.979 ns on
9 endpoints:

.. code-block:: text

   u_mag1.rdata[20]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)         2.923
   u_mag1.rdata[20]$_DFFE_PP_/Q     fanout 2  0.222 pF       3.743
   fanout30100/X  (sg13g2_buf_2)    fanout 3  0.264 pF       4.583
   fanout30217/X  (sg13g2_buf_2)    fanout 2  0.295 pF       5.465
   fanout30228/X  (sg13g2_buf_4)    fanout 8  0.325 pF       6.231
   ...  (13 levels)
   g_limb[1].u_integrator.seg_new[1]$_DFFE_PP_/D             10.068
   slack                                                      -0.979

The three fanout buffers stand side by side at (782 to 786, 609) µm,
one from each round, and each drives part of the same loads from x 542
to 1,060 µm and y 546 to 1,037 µm. On round 2's database
``fanout30217`` drove nine pins, two of them antenna diodes
(``ANTENNA_519``, ``ANTENNA_543``). ``repair_design`` counts a diode as a
load against Liberty's fanout limit of 8, and so each round found a
fanout violation on this net (24 in round 1) and put a buffer beside the
driver; each reroute added diodes again. Sign-off counts the fanout with
antenna diodes aside.

2. Trial G: antenna diodes out of the repair's sight
====================================================

Commit f044d5e takes the 507 antenna diodes of the routed database off
their nets after the snapshot of the round and puts them back on the same
net before legalization, so that the diodes touch no net. In round 1 on
R025's routes (trial G, same database and threads as trial F):

===========================  ==============  ==============
Round 1                      trial F         trial G
===========================  ==============  ==============
fanout violations            24              0
slew violations              8               8
``repair_design`` buffers    52 in 40 nets   7 in 14 nets
setup repair buffers         53              53
cells new, resized, moved    440             381
nets touched                 886             780
setup WNS, repaired          -0.058 ns       -0.058 ns
===========================  ==============  ==============

Trial G went on into round 2, and its second extraction gave the
figures that the clean build repeats (section 3): round 2 started at
-0.068 ns (trial F: -0.657 ns, R025: -1.547 ns) with two setup
violators, and its repair reached +0.104 ns on every register path with
two resized cells, four pin swaps, one ``repair_design`` buffer and nine
hold buffers. The negative figures of the flow's report after that repair
(-0.391 ns) are all on ``scan_en``. Trial G was stopped while routing
round 2, since the clean build ran the same rounds on the same database.

3. Clean build
==============

A fresh clone of commit 3bd11f2 with ``build/`` linked to an empty
folder ran ``make route`` (synthesis to detailed routing), and the clone
was then moved forward to commit f044d5e, whose only change is in
``flow/scripts/eco.tcl``, for ``make signoff``. The stage keys of the
Makefile hash the stage inputs, so the stages up to detailed routing
are the ones that a clean build of f044d5e runs, and ``make signoff``
kept them. Up to detailed routing the flow's inputs equal those of
commit 618b9f0, and the build repeated R025 figure for figure (the same
tree and global-route figures, the same wire lengths after detailed
routing).

==============================  ==========  =====================================
Stage                           Minutes     Result
==============================  ==========  =====================================
Synthesis to placement          6           as R025
Tree and its repair             9           setup -0.203 ns, hold +0.039 ns
Global route and repair         13          no overflow, setup -0.863 ns
Detailed route, antennas        92          0 violations (R025: 75 minutes)
ECO round 1                     43          -0.365 ns, repaired -0.058 ns
ECO round 2                     100         -0.068 ns, repaired +0.104 ns on
                                            register paths
ECO round 3                     over 75     -0.045 ns on register paths,
                                            repaired +0.104 ns
==============================  ==========  =====================================

The first two ECO rounds gave trial G's figures. The detailed routing
of round 2 touched 40 nets and 14 cells, but left 90 violations (shorts
and spacing on Metal2 to Metal5) through its guide iterations, the sixth
of which took 38 minutes, and its stubborn-tile iterations had brought
them down to 12 and then to none in the ninth iteration; two antenna
rounds (23 and 2 diodes) each routed again without violation. Round 3's
extraction found no clock pin over 0.150 ns and no slew or capacitance
miss; on it the worst register path stood at -0.045 ns
(``u_mag0.rdata`` into ``seg_new``, 25 levels) and the repair reached
+0.104 ns on every path, ``scan_en`` included:

.. code-block:: text

   setup WNS, slow               0.104 ns
   setup TNS, slow               0.000 ns
   hold WNS, fast                0.050 ns
   slack    arrival  levels ends    startpoint                                   endpoint
      0.104    8.374      0      1  scan_en                                      g_limb[*].u_integrator.u_sum_gate.u_cell/SCE
      0.112    9.094     33      1  u_rebuild.g_lane[*].u_mult.stage2_upper_carry[*]$_SDFF_PN0_/Q u_rebuild.g_lane[*].result_q[*]$_DFF_P_/D
      0.116    8.920     36      1  g_limb[*].u_integrator.offset_new[*]$_DFF_P_/Q g_limb[*].u_integrator.difference[*]$_DFF_P_/D
      0.136    8.499      9      1  u_rebuild.state_q[*]$_DFF_PN1_/Q             u_coef_wdata_gate.u_cell_clone5/GATE

Round 3's detailed routing repeated round 2's pattern: 6,083 violations
after the first pass (round 2: 6,082), 91 left after seven iterations,
4 after the first stubborn-tile iteration and none after the fifteenth
iteration, 64 minutes into the routing; its antenna rounds followed.

**The slow ECO routing.** Every ECO round of this build started its
detailed routing at 6,000 to 7,600 violations and round 2 and 3 kept
about 90 through many iterations, against 842 to 4,443 at the start and
no stuck set in trial F and R025, whose rounds touched as many nets or
more (trial F's round 2: 77 nets, this build's: 40). The one change
between them is that this build takes 507 to 567 antenna diodes off
their nets and puts them back in each round. The routed wires do not
hold references to the pins that such a step could break: on R025's
routes the wires of two diode nets, decoded before, during and after
the step, named no pin at all. The cause is therefore not found. The
routing still converged in round 2, and the database is judged by DRC
and LVS at sign-off.

The final stage's report, on the flow's extraction of the final
database at sign-off's capacitance factors (on R023 it agreed with
sign-off to the picosecond):

.. code-block:: text

   setup WNS, slow               0.098 ns
   setup TNS, slow               0.000 ns
   hold WNS, fast                0.036 ns
   slack    arrival  levels ends    startpoint                                   endpoint
      0.098    9.106     33      1  u_rebuild.g_lane[*].u_mult.stage2_upper_carry[*]$_SDFF_PN0_/Q u_rebuild.g_lane[*].result_q[*]$_DFF_P_/D
      0.099    9.026     24      1  g_limb[*].u_integrator.flux[*]$_SDFF_PP1_/Q  g_limb[*].u_integrator.seg_new[*]$_DFFE_PP_/D
      0.105    8.942     13      1  u_mag1.rdata[*]$_DFFE_PP_/Q                  g_limb[*].u_integrator.seg_new[*]$_DFFE_PP_/D
      0.116    8.944     36      1  g_limb[*].u_integrator.offset_new[*]$_DFF_P_/Q g_limb[*].u_integrator.difference[*]$_DFF_P_/D

4. Tree on the final routes
===========================

The tree check (``flow/scripts/tree_report.tcl`` with the final database
and its extraction, as ``make check-tree`` runs it, 4 threads) passes at
both corners:

.. code-block:: text

   slow corner                    pins      min     mean      max   spread
   clk_core registers             7861    2.467    2.628    2.832    0.366
   clk_core port registers         476    2.502    2.696    2.777    0.275
   SRAM clock pins                   8    1.348    1.477    1.607    0.259
   clk_fabric registers            174    2.539    2.612    2.686    0.147
   (behind a gate)                5499             2.492    2.625    2.800    0.308
   (behind no gate)               2362             2.467    2.634    2.832    0.366

   fast corner
   clk_core registers             7861    1.070    1.152    1.258    0.187
   clk_fabric registers            174    1.079    1.115    1.149    0.070

   clk_core register spread                    0.366    0.400  pass
   clk_core port registers from the mean       0.149    0.500  pass
   clk_fabric port registers from the mean     0.074    0.500  pass

Against R024's 1.023 ns and R025's 0.770 ns on their final routes, the
spread is now 0.366 ns, the mean arrival 2.628 ns (R024: 2.718 ns). The
latest registers are those of lane 0's multiplier at x 30 to 72 µm,
y 582 to 616 µm, at 2.832 ns, just below ``u_mag1`` at the die's left edge.

The final database, drawn by ``make picture`` (cells coloured by
placement density, the SRAMs in dark red, rulers over each edge's pins):

.. image:: R026_final_picture.png

5. Sign-off
===========

The full ``signoff run --record`` of ``make signoff`` started at 08:31
UTC and ended at about 09:50. Setup, hold, clocks,
electrical, equivalence, gate-level simulation, IR drop, antennas, the
bench, coverage and mutants passed; three groups failed on one net:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv         6 of 6 items passed
   PASS  ir            2 of 2 items passed
   FAIL  parasitics    0 of 3 items passed
           fail slow_1p08V_125C: 1 of 67751 loaded nets have no or partial
             parasitics (unrouted or open?): net30099   (typ and fast alike)
   FAIL  routing       5 of 6 items passed
           fail opens: 1 of 67758 signal nets open: net30099 (rebuffer30112/X
             on Metal1 at 272.655 161.620 um does not reach rebuffer30110/A)
   FAIL  lvs           9 of 10 items passed
           fail opens: 1 opens: net30099 is in 2 pieces, the smallest with
             rebuffer30112/X (272.16, 160.65)

**The open net.** ``net30099`` joins ``rebuffer30112/X`` to
``rebuffer30110/A``. Both buffers come from the first ECO round's setup
repair, and ``rebuffer30111`` between them was one of the 36 inner chain
buffers that the round removed. On the round's own output database
(``5_3_eco.odb``) the merged net has its two pins, no wire and no
global-route guide, and the later rounds did not touch it. The ECO script
takes out the wires of every net whose pins changed, which for a net
that is new in the round and has no wire does nothing; the incremental
global router took no guide for the merged net, and the detailed routing
of every round reported no violation with the net unrouted. The fix is to mark such nets for the
incremental global router in the ECO (for example by taking one pin off
and on again between ``-start_incremental`` and ``-end_incremental``),
not yet made or tried.

A new own check, ``flow/scripts/check_routes.tcl`` (``make
check-routes``, now one of the parts of ``make signoff``), fails on any
signal net of two or more pins without a wire. It fails on R026's round-1
and final databases (``net30099``, 1 of 67,730 and 67,751 nets), passes
on R025's final database (67,996 nets), and fails when the database is
missing.

**The slow ECO routing** (section 3) has a likely cause that fits the
same mechanism but was not checked: the incremental global router marks
every net whose pins change between ``-start_incremental`` and
``-end_incremental``, and the diodes go back on their nets inside that
window, so each round may route some 540 diode nets again.

DRC passed after 4,443 s (0 markers; SRAM insides and density not
checked, as in R024). The run ended:

.. code-block:: text

   SIGNOFF FAIL xfmr_engine (not signed off): 26 passed; failed: routing,
     lvs, parasitics; not applicable: frozen, rebuilt, levels, faults, record

   setup_slack_func_slow_1p08V_125C_ns    0.09817    (flow's final: 0.098)
   hold_slack_func_fast_1p32V_m40C_ns     0.036296   (flow's final: 0.036)
   hold_slack_shift_fast_1p32V_m40C_ns    0.036291
   clock_skew_ns                          0.392
   port_skew_ns                           0.153
   clock_slew_ps                          84.506
   ir_drop_pct                            0.1205
   drc_violations                         0
   power_mw                               59.92
   die_area_um2                           4,233,212.928

The flow's final report and sign-off agree to the picosecond on setup
and hold. With three groups failed on the one open net, R026 does not
sign off, and ``runs/signoff.csv`` keeps R024's figures.

6. Trial H: diodes back after the global route
==============================================

Trial H ran ECO round 1 on this build's routed database at 6 threads
with two changes to ``eco.tcl``: the diodes of untouched nets went back
on their nets only after ``global_route -end_incremental`` (those of
touched nets before it, so that the new routes reach them), and one pin
of every touched net came off and went back on inside the incremental
window, so that the global router would see the merged chain net.

=================================  ================  ===============
Round 1                            R026 (8 threads)  trial H (6)
=================================  ================  ===============
violations after each iteration    7578, 874, 699,   3180, 421, 320,
                                   69, 2, 1, 1, 0    4, 0
diodes back after global route     none              460 of 507
``net30099`` without a wire        yes               yes
=================================  ================  ===============

The first change halved the violations of the first iteration and
shortened the routing by three iterations. The second did not route
``net30099``: ``make check-routes``'s script still failed on trial H's
database with that net alone. The second change is therefore not kept;
the first is, in ``eco.tcl`` of the commit after this record's, which
has not been run through all three rounds.

Not yet tried for the open net: taking the chain's inner buffers out by
database edits of the script's own (the loads of the buffer's output net
moved pin by pin onto its input net, then the buffer and the emptied net
deleted), whose every step the incremental global router sees, in place
of ``remove_buffers``; and ``make check-routes`` run on each round's
output inside the ECO stage, so that a round that leaves a net without a
wire stops the build.
