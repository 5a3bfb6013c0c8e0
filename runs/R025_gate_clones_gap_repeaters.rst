..
   ==========================================================================
   R025_gate_clones_gap_repeaters.rst : clock gate clones and gap repeaters
   ==========================================================================

=====================================================
R025 Clock gate clones and gap repeaters, clean build
=====================================================

The tree check failed on R024's routes at a spread of 1.023 ns (limit
0.40 ns). R025 finds the causes on R024's placement (section 1), takes two
changes into the tree stage at commit 618b9f0 (the RTL that of commit
1be630b), and runs ``make signoff`` at that commit in a fresh checkout
with an empty build folder, at the Makefile's 8 threads.

1. Trials on R024's placement
=============================

Four trials started from the placed database of commit ee9c58c (the same
as R024's) and ran the tree, its repair and global routing with repair,
at 4 threads. The base row is that commit's own flow on the same
database. Arrivals are those of the clk_core registers at the slow
corner, read by a trace of every register's tree path, on the placement
estimate after the tree stage and on the global-route estimate after the
global-route repair; setup is the flow's own figure at global route
before and after its repair.

=====  ===================================  =======================  =======================  =================
Trial  Change                               After the tree (ns)      Global route (ns)        Setup at global
                                            min..max, mean, spread   min..max, mean, spread   route (ns)
=====  ===================================  =======================  =======================  =================
base   none                                 2.474..2.816, 2.620,     2.501..3.117, 2.752,     -0.738 / -0.785
                                            0.342                    0.615
A      121 clock gates cloned, 173 clones   2.072..2.398, 2.223,     2.143..2.841, 2.364,     -0.689 / -0.680
                                            0.326                    0.698
B      A, clock nets allowed on TopMetal1   (A's tree)               2.152..2.517, 2.325,     -0.554 / -0.655
                                                                     0.365
C      A, the tree balanced again on the    (A's tree)               2.825..3.078 after the   stopped
       global routes                                                 balance, 0.253
D      A, 14 gap repeaters                  2.436..2.713, 2.581,     2.484..2.940, 2.719,     -0.903 / -0.862
                                            0.277                    0.456
=====  ===================================  =======================  =======================  =================

**Base.** On the global routes the latest registers were those of two
gated trees of the output stage. ``u_output.u_low_gate`` stood at
(845, 618) µm with its 124 registers in two groups, at x 293 to 449 µm
above ``u_mag1`` and at x 960 to 1,100 µm near the channel below; the
history gate ``g_history[1]`` at (634, 554) µm drove 64 registers from
x 64 to 1,193 µm. Their trunk nets crossed ``u_mag1`` and came out 0.3 to
0.4 ns slower on the routes than on the estimate: the hop from
``clkbuf_0_u_output.low_clk`` to the branch at (369, 970) µm took
0.523 ns on the routes against 0.219 ns estimated.

**A, gate clones.** A clock gate whose registers span more than 300 µm
is cloned before the tree is built, one clone per group of at least
eight registers, the groups split along the longer side of their box at
the widest gap. Each clone takes the gate's clock, enable and test enable
and stands at its group's centre. The mean arrival after the tree fell by
0.40 ns. On the routes, though, the latest registers were now 280
ungated ones in the channel between ``u_mag0`` and ``u_mag1``. Their
branch net ``clknet_1_0_0_clk_core_regs`` runs from a driver at the right
end of ``u_mag1`` (882, 875) µm to a load below it (470, 622) µm and to a
second load at (441, 890) µm. The router branched at the second load and
went down through the gap at the left end of ``u_mag1``: 0.298 pF of wire
against the 0.115 pF of its estimate, the hop 0.575 ns against 0.208 ns.

**B, TopMetal1 for clocks.** With TopMetal1 among the clock layers the
trunks cross the SRAMs directly (4.65% of TopMetal1 used) and the spread
on the routes was 0.365 ns at a mean of 2.325 ns. The specification
routes signals on Metal1 to Metal5 and keeps TopMetal1 for the grid, and
the floorplan check fails any signal wire above Metal5, so B does not go
into the flow.

**C, balance on the routes.** The balance after the tree ran again on
the global routes. Each pass raised the latest register as well
(2.842, 2.974, 3.066 ns), and after 96 buffers the registers arrived from
2.825 to 3.078 ns, 0.24 ns later than before at the top; the repair that
followed stopped with ``[ERROR EST-0104] inconsistent parasitics state``
as in R018. C is dropped again.

**D, gap repeaters.** After the tree cells have moved and the loads have
been re-parented, the loads of a tree net still across an SRAM hang on a
repeater of their own (``sg13g2_buf_8``), placed 25 µm past the SRAM's
end on the loads' side, at the end that makes the shorter path from the
driver. Both nets then lie where the estimate counts them, and the tree
is balanced on that estimate. 14 repeaters took the clock nets across an
SRAM from 14 to 0. The spread on the routes fell to 0.456 ns at about
R024's insertion delay. The rest of the difference is spread over the
path: on the latest register's 17 tree stages the global-route estimate
reads each stage 0.02 to 0.05 ns slower than the placement estimate
(2.705 against 2.940 ns in all), and the earliest registers have fewer
stages. The tree stage's setup fell from -0.077 to -0.203 ns, and global
route from -0.785 to -0.862 ns after repair.

A and D go into the flow at commit 618b9f0.

2. Stages of the clean build
============================

Each stage's time is read from the dates of its logs.

==============================  ==========  =====================================
Stage                           Minutes     Result
==============================  ==========  =====================================
Synthesis to placement          8           53.68% over the L at the start
Tree and its repair             10          setup -0.203 ns, hold +0.039 ns
Global route and repair         13          no overflow, setup -0.863 ns
Detailed route and antennas     75          0 violations; 61, then 2 antenna
                                            nets, repaired with 98 and 2 diodes
ECO rounds 1 to 3               over 70     setup -2.828 ns, hold +0.051 ns
Final stage and GDS             1
Views and sign-off              over 45     SIGNOFF FAIL: slack, clocks
Own checks                      tree only   fails at 0.770 ns (section 3)
==============================  ==========  =====================================

The tree stage ran as in trial D, figure for figure: 121 gates cloned
into 173 clones, 14 gap repeaters, no clock net across an SRAM. After
the tree, on placement estimates:

.. code-block:: text

   clk_core   slow  registers  7861  min  2.436  mean  2.581  max  2.713 ns
   clk_core   fast  registers  7861  min  0.984  mean  1.068  max  1.128 ns
   clk_fabric slow  registers   174  min  2.544  mean  2.621  max  2.706 ns
   clk_fabric fast  registers   174  min  1.047  mean  1.078  max  1.115 ns

Global routing ended without overflow. The worst paths on the routes
after the sizing repair are the deep datapaths, as in R024:

.. code-block:: text

   setup WNS, slow              -0.863 ns
   setup TNS, slow             -15.790 ns
   hold WNS, fast                0.046 ns
   slack    arrival  levels ends    startpoint                                   endpoint
     -0.863    9.938     36      6  g_limb[*].u_integrator.offset_new[*]$_DFF_P_/Q g_limb[*].u_integrator.difference[*]$_DFF_P_/D
     -0.582    9.800     33     15  u_rebuild.g_lane[*].u_mult.stage2_upper_carry[*]$_SDFF_PN0_/Q u_rebuild.g_lane[*].result_q[*]$_DFF_P_/D
     -0.525    9.565     40      3  g_lane[*].u_lane.u_mult.stage2_upper_sum[*]$_DFFE_PN_/Q g_lane[*].u_lane.u_mult.product[*]$_DFFE_PN_/D

Detailed routing took 75 minutes against R024's 32: 20 violations stayed
through the guide iterations before the stubborn-tile iteration cleared
them, and two antenna rounds each routed again. The ECO's extraction found
5 register clock pins over 0.150 ns of slew at the slow corner, against
57 on R024's routes, and the first round added one clock leaf buffer.
On the flow's extraction the first round started at -0.366 ns (R024:
-0.267 ns) and its repair reached -0.058 ns (R024: -0.001 ns).

The second and third rounds went wrong. On the flow's extraction the
second round started at -1.547 ns (R024: -0.285 ns), led by
``u_mag1.rdata`` into ``seg_new`` (13 levels), and its repair reached
-0.656 ns (R024: -0.294 ns), led by the integrators' ``offset_new`` into
``difference`` (25 levels). That repair strung 64 one-input buffers (``rebuffer30288`` down to
``rebuffer29458``) along this path, which legalization then spread out, so that the third round started at
-3.238 ns on the same endpoints and ended at -2.828 ns:

.. code-block:: text

   setup WNS, slow              -2.828 ns
   setup TNS, slow              -8.209 ns
   hold WNS, fast                0.051 ns
   slack    arrival  levels ends    startpoint                                   endpoint
     -2.828   12.001      3     11  g_limb[*].u_integrator.offset_new[*]$_DFF_P_/Q g_limb[*].u_integrator.difference[*]$_DFF_P_/D
      0.101    9.108     33      1  u_rebuild.g_lane[*].u_mult.stage2_upper_carry[*]$_SDFF_PN0_/Q u_rebuild.g_lane[*].result_q[*]$_DFF_P_/D

   g_limb[1].u_integrator.offset_new[1]$_DFF_P_/Q   3.177
   _089716_/X (sg13g2_xor2_1)                        3.430
   rebuffer30288/X (sg13g2_buf_2)                    3.624
   rebuffer30287/X (sg13g2_buf_1)                    3.778
   ...                                               (one buffer every 0.10 to 0.15 ns)
   rebuffer30270/X (sg13g2_buf_1)                    5.861
   ...
   rebuffer29458/X (sg13g2_buf_1)                   11.646

The placement and tree repairs take such chains out again
(``remove_rebuffer_chains`` in ``load.tcl``); the ECO rounds do not, since
buffer removal on routed nets stopped incremental global routing with
GRT-0703 in R011. The chain is new in the round that made it, so its
inner buffers can go before legalization; that change is not yet made or
tried. The launch and capture clocks of the worst path differ by 0.092 ns
against it (2.766 and 2.674 ns), so the chain and not the tree made the
miss.

A database that misses setup by 2.8 ns does not sign off, so the tree
change is reverted in the flow at the next commit, whose stage inputs
equal those of commit 711dbeb again, so that R024 stands for them.

Sign-off
--------

The full ``signoff run --record`` on R025's final database (8 threads,
62 minutes of DRC) read ``SIGNOFF FAIL xfmr_engine (not signed off): 27
passed; failed: slack, clocks``. DRC (SRAM insides and density not
checked, as in R024), LVS, equivalence, gate-level simulation, IR drop,
antennas, electrical and hold passed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 294 s
           fail setup/func/slow_1p08V_125C: -3.0326 ns (at least 0),
             g_limb[1].u_integrator.offset_new[1]$_DFF_P_/Q to
             g_limb[1].u_integrator.difference[1]$_DFF_P_/D; 11 of 17003 endpoints miss
   FAIL  clocks       14 of 16 items passed, 883 s
           fail slew/func/typ_1p20V_25C: 151.94 ps (at most 150),
             g_limb[2].u_integrator.base_load$_DFF_PN0_/CLK; 1 of 8035 pins over
           fail slew/shift/typ_1p20V_25C: (the same pin)
   PASS  lvs          10 of 10 items passed, 1728 s
   PASS  mutants      2 of 2 items passed, 1802 s

The setup miss is the rebuffer chain above. The slew pin is one of the
five registers behind the stacked ECO leaf buffers of section 3.
``runs/signoff.csv`` keeps R024's figures, since this run does not sign
off.

3. Tree on the final routes
===========================

The tree check (``flow/scripts/tree_report.tcl``, as ``make check-tree``
runs it) read R025's final database with its extraction at 4 threads.
The slow corner fails, the fast corner passes its port-register limits:

.. code-block:: text

   group                          pins      min     mean      max   spread
   clk_core registers             7861    2.467    2.630    3.238    0.770
   clk_core port registers         476    2.508    2.691    2.767    0.259
   SRAM clock pins                   8    1.348    1.478    1.613    0.265
   clk_fabric registers            174    2.532    2.604    2.679    0.147

   clock gate                     pins gate CLK      min     mean      max   spread
   (behind a gate)                5499        -    2.494    2.625    2.785    0.290
   (behind no gate)               2362        -    2.467    2.642    3.238    0.770

   Latest clk_core registers
   g_limb[2].u_integrator.base_load$_DFF_PN0_/CLK      3.238   1108.32    945.00
   u_mag1.rdata[47]$_DFFE_PP_/CLK                      3.224   1032.96    729.54
   u_mag0.rdata[15]$_DFFE_PP_/CLK                      3.211   1058.88    665.28
   g_lane[1].u_lane.u_mult.product[28]$_DFFE_PN_/CLK   3.206   1169.28    230.58
   g_lane[1].u_lane.u_mult.product[26]$_DFFE_PN_/CLK   3.204   1200.00    476.28
   mem_addr[43]$_DFF_P_/CLK                            2.836    108.00    612.36

   clk_core register spread                    0.770    0.400  FAIL

Against R024's 1.023 ns the spread fell, the mean arrival stayed within
0.09 ns (2.630 against 2.718 ns), and every gated tree lies within
0.290 ns. The five latest registers are the only ones above 2.836 ns. A
trace of their tree paths shows all five behind the three ECO rounds'
leaf buffers ``clkleaf1_0``, ``clkleaf2_0`` and ``clkleaf3_0``, stacked
at (1,130, 618) µm: each round put one buffer at the centre of the same
five slow pins, which lie from y 232 to 947 µm. Without them the
registers span 2.467 to 2.836 ns, 0.369 ns. Grouping a net's slow pins
by place before each leaf buffer (split while a group spans more than
100 µm) is written for the ECO stage but not yet run, so it is not in the
flow.

The final database, drawn by ``make picture`` (cells coloured by
placement density, the SRAMs in dark red, rulers over each edge's pins):

.. image:: R025_final_picture.png

4. Not checked
==============

The project's own checks other than the tree check were not run on R025. The
trials of section 1 were not routed in detail, and neither the removal
of the ECO's rebuffer chains nor the grouping of its leaf pins was tried.
