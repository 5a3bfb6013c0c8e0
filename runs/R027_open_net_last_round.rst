..
   ==========================================================================
   R027_open_net_last_round.rst : the open ECO net and the last ECO round
   ==========================================================================

=================================================
R027 The open ECO net and the last round's repair
=================================================

R026 (commit f044d5e) failed sign-off on one open net, ``net30099``, which
its first ECO round's removal of a rebuffer chain left without a wire.
R027 finds the cause, changes the chain removal, and runs the three ECO
rounds, the final stage and the full sign-off again on R026's routed
database. Its sign-off fails on setup by 0.054 ns on one path, made by
the third round's pin swaps; trials K and L change the last round, and
commit 3bbda43 takes trial L's setting. The RTL is that of commit
1be630b.

1. The open net
===============

``remove_buffers`` joins the removed buffer's two nets with
``dbNet::mergeNet``. Between ``global_route -start_incremental`` and
``-end_incremental`` the global router hooks that merge and joins the two
nets' routes into one; the nets of a rebuffer chain are new in the round
and have no route, so the survivor was left with none, and the router did
not take it up again among the nets to route. On R026's round-1 database
the survivor ``net30099`` had no guide, and detailed routing, which routes
only nets with guides, reported no violation with the net unrouted.

Commit 5e99685 takes the chain's inner buffers out by the script's own
database edits: each load of the buffer's output net is taken off and
connected to the buffer's input net, then the buffer and the emptied net
are deleted. Every step is a pin connection that the incremental router
sees, and no merge takes place. The ECO stage now also fails when a
signal net of two or more pins has neither a wire nor a guide after the
incremental global route, or no wire after the antenna rounds.

**The new checks on a bad input** (trial J): round 1 on R026's routed
database with ``remove_buffers`` in place of the new removal, everything
else as in commit 5e99685, 4 threads. The stage stopped with exit
status 1 after the global route:

.. code-block:: text

   eco: 36 inner buffers of new rebuffer chains removed
   eco: 381 cells new, resized or moved; 780 nets touched, 422 wires taken out
   eco: ERROR 1 signal nets without wire or guide after the global route: net30099

With the new removal (R027, 8 threads) round 1 gave the same repair
figures as R026 (setup -0.365 ns repaired to -0.058 ns, hold +0.051 ns,
36 chain buffers, 381 cells, 780 nets), passed both checks, and
``make check-routes``'s script read its database as routed:

.. code-block:: text

   signal nets with two or more pins: 67730
   without a wire: 0
   check_routes: PASS

2. R027: three ECO rounds and sign-off
======================================

The clone of R026's clean build (commit f044d5e, routed database of
commit 3bd11f2's flow, section 3 of the R026 record) was moved to commit
5e99685 and ran ``make signoff``. The stage keys hash the stage inputs,
so the stages up to detailed routing were kept and the ECO stage and all
after it ran again, at 8 threads.

=========  =======  ========================  =========================
Round      Minutes  Routing violations per    Setup WNS, before and
                    iteration                 after repair (ns)
=========  =======  ========================  =========================
1          39       3119, 403, 318, 2, 0;     -0.365, -0.058
                    antenna rounds 509 to 0,
                    8 to 0
2          16       323, 39, 30, 2, 2, 0      -0.059, -0.007 on register
                                              paths
3          27       267, 21, 18, 0; antenna   -0.003 on register paths,
                    rounds 38 to 0, 27 to 0   +0.111
=========  =======  ========================  =========================

Against R026 (43, 100 and over 75 minutes, 6,000 to 7,600 violations at
the start of each round's routing and about 90 that stuck through many
iterations), each round's routing started at 267 to 3,119 violations and
ended without a stuck set. The diodes of untouched nets now go back on
their nets after the incremental global route (commit cf11997), which is
the one change in this part of the flow since R026.

The flow's final report read setup -0.054 ns on one endpoint, and
sign-off agreed: **SIGNOFF FAIL, 28 passed, failed: slack**. Routing,
LVS and parasitics, R026's three failures, passed; DRC passed with no
marker after 4,882 s.

.. code-block:: text

   FAIL  slack   35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.053554 ns (at least 0),
       u_mag0.rdata[3]$_DFFE_PP_/Q to g_limb[2].u_integrator.seg_new[1]$_DFFE_PP_/D;
       1 of 17003 endpoints miss

   hold_slack_func_fast_1p32V_m40C_ns  0.043312
   clock_skew_ns                       0.634
   ir_drop_pct                         0.1205
   drc_violations                      0
   power_mw                            59.94

**The failing path.** The path runs from ``u_mag0`` read data at
(897, 551) µm through 25 levels to limb 2's ``seg_new`` at (376, 1118) µm,
two of its stages weak cells on long wires: ``_165908_`` (o21ai_1) into
0.049 pF with 0.757 ns slew, and ``_165915_`` (a22oi_1) into 0.052 pF,
0.689 ns of delay. Its cells did not change in the three rounds. The
third round swapped pins on ``_165913_`` (nand4, A and D) and
``_165915_`` (a22oi, B1 and B2); the swapped nets were then estimated
from placement, and the repair read the path at +0.143 ns. The rerouted
nets came back with more capacitance than before (``_165908_`` to
``_165913_``: 0.757 ns slew against 0.688 ns), and the final extraction
read -0.054 ns against -0.003 ns before the round.

**The tree.** Sign-off's clock skew rose from R026's 0.392 ns to
0.634 ns. The project's tree check on trial L's final database (section
3, whose first two rounds are R027's) fails: the clk_core registers span
0.580 ns at the slow corner against the limit of 0.40 ns. The four
latest registers (``g_lane[1].u_lane.u_mult.product[26]`` and ``[28]``,
``u_mag0.rdata[15]``, ``u_mag1.rdata[47]``, 3.012 to 3.053 ns) are the
ones that round 1 moved behind leaf buffers ``clkleaf1_0`` to
``clkleaf1_2``. Those buffers stand where the registers were, up to
600 µm from their driver ``clkbuf_6_56__f_clk_core_regs``, whose net keeps
0.386 pF of wire (0.461 pF in all, 11 loads) and the four antenna diodes
next to the old register places. On R027's final extraction the clock
reaches the driver's output at 2.708 ns and ``clkleaf1_0``'s output at
3.350 ns. In R026 the same round put four leaf buffers on the same pins
and none of these registers was among the latest (2.832 ns at most). The
cause of the difference is not found: R026's databases after round 1 were
replaced by R027's, and the routes of this net were not compared. A leaf
buffer at the far end of a long tree net does not shorten the wire;
the next step is to put such registers on a buffer near the driver or
a nearer tree net in the tree stage, where their distance starts.

3. Trials K and L: the last round
=================================

Both trials ran round 3 and the final stage on R027's second-round
database and extraction at 8 threads, with pin swaps off in the last
round (``-skip_pin_swap``); K kept the setup margin of 0.10 ns, L took
0.20 ns. Setup and hold are the final stage's report on its extraction
at sign-off's capacitance factors:

=============================  ==========  ==========  ==========
Round 3                        R027        trial K     trial L
=============================  ==========  ==========  ==========
setup margin (ns)              0.10        0.10        0.20
pin swaps                      3           off         off
resized cells                  5           6           15
buffers (setup repair)         0           2           35
chain buffers removed          0           0           16
nets touched                   20          20          66
repaired setup WNS (ns)        +0.111      +0.068      +0.072
final setup WNS (ns)           -0.054      +0.085      +0.095
final hold WNS (ns)            +0.052      +0.052      +0.051
``u_mag0.rdata`` path (ns)     -0.054      +0.107      +0.180
=============================  ==========  ==========  ==========

Without pin swaps, the repair upsized cells of the failing path, whose
nets route again at about their old length. In trial K the repair
stopped at +0.068 ns on a rebuild-unit multiplier path (33 levels)
that one of its resizes had made 0.017 ns slower; trial L reached
+0.072 ns on that path and +0.180 ns on the ``u_mag0`` path, and its final
worst path is the rebuild multiplier sum at +0.095 ns:

.. code-block:: text

   setup WNS, slow               0.095 ns
   setup TNS, slow               0.000 ns
   hold WNS, fast                0.051 ns
   slack    arrival  levels ends    startpoint                                   endpoint
      0.095    9.120     33      1  u_rebuild.g_lane[*].u_mult.stage2_upper_carry[*]$_SDFF_PN0_/Q u_rebuild.g_lane[*].result_q[*]$_DFF_P_/D
      0.131    8.946     36      1  g_limb[*].u_integrator.offset_new[*]$_DFF_P_/Q g_limb[*].u_integrator.difference[*]$_DFF_P_/D
      0.180    8.872     23      1  u_mag0.rdata[*]$_DFFE_PP_/Q                  g_limb[*].u_integrator.seg_new[*]$_DFFE_PP_/D
      0.201    8.847     13      1  u_mag1.rdata[*]$_DFFE_PP_/Q                  g_limb[*].u_integrator.seg_new[*]$_DFFE_PP_/D

``check_routes.tcl`` passes on trial L's final database (67,730 signal
nets, none without a wire), and its routing ended without violation.
Commit 3bbda43 sets the last round's margin to 0.20 ns without pin
swaps (``eco_last_setup_margin``, ``eco_last_pin_swap`` in
``flow/settings_eco.tcl``); the first two rounds are unchanged. A clean
build of that commit is R028.

4. Where the late registers start
=================================

The four late registers, with ``g_limb[2].u_integrator.base_load``, hang
directly on ``clknet_6_56__leaf_clk_core_regs`` from the tree stage on
(``4_1_tree.odb``): a net of the tree's sixth level whose other loads are
leaf buffers, driven by ``clkbuf_6_56__f_clk_core_regs`` at (1332, 873) µm,
with the registers at (1200, 275), (1200, 476), (1058, 665) and
(1032, 729) µm. Its routed wire grew from 1,418 µm (Metal2 172, Metal3
506, Metal4 740) on the routed database to 1,835 µm (Metal2 99, Metal3
410, Metal4 768, Metal5 558, 84 vias) after round 1, and trial H's
round 1 on R026's routes routed it the same way. The ECO's leaf buffers
isolate the register pins but keep the wire; the cause is the tree
stage, which leaves registers on an upper tree net hundreds of microns
from its driver. Next step: in the tree stage, move each register pin
on a net that drives leaf buffers, and far from that net's driver, onto
the nearest leaf buffer of the same tree and clock gate, and check the
spread at the tree and at global route before routing.

5. Trial M: far registers in the tree stage
===========================================

Trial M ran the tree stage, its repair and global routing on R026's
placed database (8 threads) with one addition to ``cts.tcl``, not
committed: a register clock pin more than 150 µm from the tree buffer
that drives it moves to the nearest tree net of the same tree root that
lies at most half as far, arrives no earlier than the old driver and at
most 0.30 ns after it, and has room under the fanout limit; balancing
follows as before.

==============================  ==========  ==========
Tree and global route           R026/R027   trial M
==============================  ==========  ==========
far register pins moved         n/a         16 (420 kept)
clk_core spread after the tree  0.277 ns    0.270 ns
clk_core mean after the tree    2.581 ns    2.518 ns
global-route overflow           0           0
global-route setup WNS          -0.863 ns   -0.828 ns
global-route hold WNS           +0.046 ns   +0.015 ns
==============================  ==========  ==========

Three of the five far registers of ``clknet_6_56__leaf_clk_core_regs``
moved (``u_mag0.rdata[15]``, ``u_mag1.rdata[47]`` and
``g_limb[2].u_integrator.base_load``, to leaf nets 43 to 94 µm away).
``g_lane[1].u_lane.u_mult.product[26]`` and ``[28]`` stayed: the only
tree nets near them are the clock-gated subtrees of lane 1's rows, whose
roots differ, and the delay chain of the SRAM taps at 1.48 to 1.70 ns,
earlier than the old driver. Those two need a buffer of their own from an
early net near them, with the balancing adding the delay, or a tree
builder whose clusters take them in. The tree figures above are on
placement estimates; the change has not been routed, so it stays out of
the flow until a routed trial shows the spread on extraction.

Trial P added one step to trial M: a far register with no later tree net
near it gets a buffer of its own (``sg13g2_buf_8`` at the register), fed
from the nearest earlier tree net of the same root within half the old
distance, and the balancing delays that branch. ``product[28]`` went
behind a buffer on ``clkbuf_leaf_135_clk_core`` (1.614 ns, 65 µm) and
``product[26]`` behind one on ``delaybuf_83_clk_core`` (1.483 ns, 59 µm);
66 far registers moved or were buffered in all (49 buffered), 370 stayed,
and the balancing added 141 buffers. On placement estimates the tree
spread rose to 0.319 ns after the tree (0.326 ns at global route), against
0.277 ns without the step; at global route: no overflow, setup -0.827 ns
(TNS -12.82 ns against -15.79 ns), hold +0.011 ns. Whether the long
routed branches go away can only be seen on routes; trial P was not
routed.
