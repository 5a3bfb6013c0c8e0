..
   ==========================================================================
   R022_tree_off_srams.rst : make signoff with the tree kept off the SRAMs
   ==========================================================================

==============================================
R022 make signoff with the tree off the SRAMs
==============================================

R022 is ``make signoff`` at commit 2f66c72, from an empty build folder at
eight threads, on the RTL of 1be630b. It differs from R021 (commit
f6044f0) in four ways, each judged first in a trial on R021's databases
(section 1):

- the tree stage moves tree buffers and clock gates whose loads lie
  mostly across an SRAM to those loads, then moves single loads still
  across an SRAM to another buffer of the same tree on their own side,
  upsizes the drivers of the clock nets still across one, and taps no
  SRAM clock pin from a buffer across another SRAM;
- clock wires are estimated as the mean of Metal3 to Metal5, the clock
  layers, in place of the platform's clock estimate of 2.49 ohm/µm;
- global routing holds back 35% of Metal2 and 5% of Metal4, in place of
  50% and 10%;
- the setup repair at global route sizes and swaps cells but adds no
  buffers.

1. Trials on R021's databases
=============================

Each trial started from R021's placement (``3_3_place.odb``) or its tree
database (``4_2_cts.odb``), at four threads, and was judged on the
global routes before any repair. The crossing counts are clock nets with
a driver and a load on the two sides of an SRAM, all within its width
(the count of ``make report-crossings``).

=====  ================================================  =========  ========  ===========  ===========  ====================
Trial  Change from R021                                  Crossings  Overflow  Route setup  Route hold   Tree on the routes
=====  ================================================  =========  ========  ===========  ===========  ====================
R021   none (trial O of R020 for the routes)             56         149       -1.078 ns    -0.527 ns    2.545 .. 3.892 ns
G1     Metal2 35%, Metal4 5% held back (tree of R021)    56         0         -0.688 ns    -0.309 ns    not measured
G2     ``global_route -use_cugr`` (tree of R021)         56         n/a (1)   -1.080 ns    -1.229 ns    not measured
U2     tree cells moved, loads re-parented               17         24        -1.220 ns    -0.164 ns    2.745 .. 3.478 ns
U3     U2, clock wire estimate, upsizing, as G1          18         0         -0.689 ns    -0.078 ns    2.479 .. 3.162 ns
B2     U3, then the tree balanced again on its routes    18         0         -0.979 ns    -0.226 ns    3.323 .. 3.599 ns
=====  ================================================  =========  ========  ===========  ===========  ====================

(1) CUGR printed its own statistics (9,500 wire overflows before its
maze stage) and no layer report; its routes read worse than the stock
router's on both setup and hold, and it was not pursued.

G1 routed R021's tree database without overflow in 1 minute 15 seconds
of global routing, against 149 overflows in 10.5 minutes, and read
-0.688 ns against -1.078 ns: R021's worst path, from the bank select
``coef_side``, had been detoured round the congestion beside ``u_mag1``.
Metal2 is then used to 43% and Metal4 to 17%.

U2 moved 58 tree cells in the first pass, mostly buffers of the output
stage's gated trees that legalization had put into the channel below
``u_mag1`` with all of their loads above it, and re-parented 23 loads.
Its tree on placement estimates spread 0.378 ns, and its setup at the
tree stage read -0.081 ns as in R021. On the routes its registers spread
0.733 ns, against 1.347 ns for R021's tree.

U3 adds the clock wire estimate. The platform estimates clock wires at
2.49 ohm/µm, where Metal3, Metal4 and Metal5 have 1.54, 0.63 and
0.68 ohm/µm, so that the builder and the balance took long tree wires
for slower than they route: in U2 the lane 3 run gate's registers arrived
0.2 ns earlier on the routes than on the estimate. With the mean of the
three layers, the balanced tree's mean arrival fell from 3.107 to
2.620 ns at the slow corner, its spread on placement estimates from
0.378 to 0.342 ns, and on the routes the spread fell to 0.683 ns, with
every clk_core port register within 0.196 ns of the mean (sign-off's
limit is 0.5 ns).

B2 balanced U3's tree a second time on its global routes, as R018 did:
100 delay buffers brought the spread to 0.276 ns, but the mean arrival
rose by 0.7 ns to 3.458 ns, and setup and hold both read worse. It was
dropped again.

The late registers of U3 on the routes are those of the output stage's
history and middle gates (3.04 to 3.16 ns). On the routes, the buffer at
the root of the ``u_output.g_history[1]`` subtree, a ``buf_16`` in the
channel below ``u_mag1``, reaches its load above the SRAM 0.55 ns after
its input, against 0.24 ns on the placement estimate: one of the 18 clock
nets still across an SRAM. Its gate's 64 registers lie partly above the
SRAM and partly beyond its end, so neither the gate nor the buffer has a
side of its own. Moving the gates before the tree builder to the majority
of their registers across an SRAM (trial U4) moved none.

One synthesis trial (S1) tested whether a delay target for ABC shortens
the datapaths of 30 to 39 levels (section 3). The flow's area script
maps without a target, so that ABC recovers area on every path shorter
than the design's longest one, and ``ABC_CLOCK_PERIOD_IN_PS`` does not
reach it. A script of ``map -D 4500`` gave 46,421 cells against 46,432,
and its placement read -1.817 ns against -1.184 ns, with the integrator
difference at 25 levels instead of 36 but a worse placement elsewhere.
It was not taken further.

2. Synthesis, placement and tree
================================

Synthesis, floorplan and placement repeat R021's exactly (46,432 logic
cells, 53.68% of the L, placed setup -1.184 ns over 43 endpoints, hold
-0.262 ns), since the changes touch no stage before the tree. The tree
stage repeats trial U3 exactly:

.. code-block:: text

   clock nets across an SRAM as built: 56
   relocation pass 1: 59 tree cells moved to their loads across an SRAM
   relocation pass 2: 2 tree cells moved to their loads across an SRAM
   clock nets across an SRAM after relocation: 32
   clock loads re-parented: 22, kept across an SRAM: 29, empty tree buffers removed: 0
   clock nets across an SRAM after re-parenting: 18
   drivers of clock nets across an SRAM upsized to sg13g2_buf_16: 10
   balanced: clk_core earliest 2.474, latest 2.740 ns, 113 buffers

   clk_core   slow  registers  7861  min  2.474  mean  2.620  max  2.816 ns
   clk_core   fast  registers  7861  min  1.009  mean  1.116  max  1.245 ns
   clk_fabric slow  registers   174  min  2.765  mean  2.787  max  2.818 ns
   clk_fabric fast  registers   174  min  1.140  mean  1.148  max  1.156 ns

The SRAM clock pins arrive at 1.56 to 1.83 ns at the slow corner, about
1 ns ahead of the registers' mean. Since no tap may reach across another
SRAM, four of them hang on buffers 747 to 1,286 µm away
(``u_coef_a0``, ``u_coef_b0``, ``u_state0``, ``u_state1``). After the tree's repair:

=====================  ==========  ==========
Figure                 Placed      After tree
=====================  ==========  ==========
Setup WNS, slow        -1.184 ns   -0.077 ns
Setup TNS, slow        -19.76 ns   -0.219 ns
Setup violators        43          4
Hold WNS, fast         -0.262 ns   +0.044 ns
=====================  ==========  ==========

The four failing endpoints are integrator differences at 36 levels.

3. Global route
===============

Global routing ended without overflow after 1 minute 4 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          400527        172717           43.12%             0 /  0 /  0
   Metal3          504231        257884           51.14%             0 /  0 /  0
   Metal4          615382        103826           16.87%             0 /  0 /  0
   Metal5          685696        135340           19.74%             0 /  0 /  0
   Total          2205836        669767           30.36%             0 /  0 /  0

The repair of slew and capacitance inserted 47 buffers in 50 nets. Setup
then read -0.738 ns over 326 endpoints. The sizing-only setup repair
resized 234 cells, swapped pins on 174 and removed 3 buffers; it left
-0.785 ns over 41 endpoints (TNS from -88.8 to -12.5 ns), its worst path
read worse after its own moves. Hold repair inserted 286 buffers and met
hold (+0.050 ns in its own figure). The stage's report after antenna
repair and fill:

.. code-block:: text

   setup WNS, slow              -0.785 ns
   setup TNS, slow             -13.092 ns
   hold WNS, fast                0.036 ns
   setup violators                  39

   slack    levels ends  startpoint                                   endpoint
   -0.785   39      6    g_limb[*].u_integrator.offset_new[*]        g_limb[*].u_integrator.difference[*]
   -0.582   39      7    g_lane[*].u_lane.u_mult.stage2_upper_carry  g_lane[*].u_lane.u_mult.product[*]
   -0.489   33     15    u_rebuild.g_lane[*].u_mult.stage2_upper_carry u_rebuild.g_lane[*].result_q[*]
   -0.363    5      1    u_core_regs.win_select[*]                   u_core_regs.creg_win_rdata[*]

The worst path is the integrator's 33-bit difference, mapped as a carry
chain of 30 NAND levels, with its launch register 0.28 ns later than its
capture register on the routes. The estimate thus stands 0.7 ns short of
the 0.1 ns or so at which detailed routing should start. The run went on
to detailed routing all the same, so that this estimate could be
compared with extraction on the same endpoints (section 6).

4. Detailed route
=================

Detailed routing started at 02:40 and reached no violation in its eighth
iteration, after 52 minutes. Three rounds of antenna repair followed,
each with a pass of the router, and the last check found no antenna
violation:

.. code-block:: text

   violations  26264  10293  9783  428  51  1  1  0
   antenna round 1: 60 nets, 110 diodes -> 1857, 245, 213, 26, 4, 0
   antenna round 2:  7 nets,   9 diodes ->  339,  56,  38,  0
   antenna round 3:  3 nets,  12 diodes ->  130,  11,  12,  0
   antenna check: 0 net violations
   Total wire length = 4986198 um, vias 463092

Global routing without overflow thus routed clean, where trial R, with
R021's 149 overflows, stood at 203 violations after 20 iterations.

5. ECO rounds
=============

The first ECO round reads the routed database's extraction at 1.12 and
0.88 of nominal capacitance. It buffered 82 inputs and 192 outputs of the
block, gave 11 buffers to register clock pins over 0.150 ns of slew
(57 pins) and 11 buffers to pins over their slew or capacitance limit
(15 pins). On the extraction, with the new cells' nets on placement
estimates, setup read -0.267 ns over 26 endpoints, where the global-route
estimate of the same database had read -0.785 ns over 39:

.. code-block:: text

   setup WNS, slow              -0.267 ns
   setup TNS, slow              -3.574 ns
   hold WNS, fast               -0.027 ns
   setup violators                  26
   hold violators                    7

   slack    levels ends  startpoint                     endpoint
   -0.267    5      3    u_core_regs.win_select[*]      u_core_regs.creg_win_rdata[*]
   -0.235    7      9    coef_side                      u_rebuild.g_row[*].g_column[*].stored[*]
   -0.223   23      5    u_mag1.rdata[*]                g_limb[*].u_integrator.seg_new[*]
   -0.213    7      2    coef_side                      u_core_regs.creg_win_rdata[*]
   -0.161    7      2    coef_side                      g_lane[*].u_lane.coef[*]

The integrator difference that led at global route (-0.785 ns, 39
levels) is not among the ten worst families on the extraction. The
round's repair inserted 34 buffers for slew, fanout and long wires,
resized 26 cells and inserted 3 buffers for setup, and 11 hold buffers,
and left -0.001 ns over one endpoint (``u_mag0.rdata`` to an integrator's
``seg_new``, 24 levels) with hold at +0.051 ns, before the changed nets
were routed again (429 cells new, resized or moved; 877 nets touched).

The second round read the first round's routed database the same way:
setup -0.285 ns over 16 endpoints and hold -0.147 ns over 16. Its worst
paths leave the bank select ``state_side`` through a buffer tree whose
rerouted branches now carry 0.32 pF on a ``buf_1`` (3 levels of logic).
It resized 20 cells, inserted 3 buffers for slew and 31 hold buffers,
and left hold at +0.051 ns and setup at -0.294 ns, all 14 failing
endpoints being the ``SCE`` pins of clock gates behind ``scan_en``,
which the flow times with a 2.0 ns input delay so that shift paths get
hold repair; both modes of sign-off hold ``scan_en`` by case analysis.
The worst functional path then read +0.117 ns. 62 cells changed and 154
nets were routed again.

6. Correlation of the estimates with extraction
===============================================

The global-route database (``5_1_grt.odb``) and the routed database
before any ECO (``5_2_route.odb``) hold the same cells, diodes aside. Each
was timed at the slow corner in func mode by ``flow/scripts/endpoint_slack.tcl``:
the first on its global-route estimate and on the placement estimate, the
second on its OpenRCX extraction at 1.12 of nominal capacitance, as the
ECO stage extracts. Over the 17,606 endpoints common to both:

=============================  ===============  ===============================
Estimate against extraction    All endpoints    200 worst endpoints, extracted
=============================  ===============  ===============================
Global-route estimate          +0.031 ± 0.235   -0.191 ± 0.518 (-1.281 .. +0.858)
Placement estimate             -0.045 ± 0.155   -0.306 ± 0.368 (-1.628 .. +0.338)
=============================  ===============  ===============================

(extracted slack minus estimated slack, ns: mean ± standard deviation,
with the range). The 20 worst endpoints on extraction
(``flow/slack_correlation.py``):

.. code-block:: text

   endpoint                                            global route  extracted    diff
   u_core_regs.creg_win_rdata[6]$_DFF_P_/D                   -0.363     -0.605  -0.242
   u_core_regs.creg_win_rdata[11]$_DFF_P_/D                   0.541     -0.519  -1.060
   u_core_regs.creg_win_rdata[0]$_DFF_P_/D                    0.433     -0.267  -0.700
   u_rebuild.g_row[6].g_column[3].stored[5]$_DFF_P_/D         0.905     -0.235  -1.140
   g_limb[2].u_integrator.seg_new[1]$_DFFE_PP_/D             -0.121     -0.223  -0.102
   u_rebuild.g_row[5].g_column[3].stored[5]$_DFF_P_/D         0.872     -0.218  -1.090
   u_rebuild.g_row[6].g_column[2].stored[11]$_DFF_P_/D        0.702     -0.214  -0.916
   u_core_regs.creg_win_rdata[43]$_DFF_P_/D                   0.602     -0.213  -0.815
   u_rebuild.g_row[7].g_column[5].stored[5]$_DFF_P_/D         0.996     -0.203  -1.199
   u_rebuild.g_row[4].g_column[7].stored[11]$_DFF_P_/D        0.717     -0.192  -0.909
   u_rebuild.g_row[3].g_column[2].stored[5]$_DFF_P_/D         0.995     -0.183  -1.178
   g_limb[0].u_integrator.seg_new[0]$_DFFE_PP_/D              0.109     -0.169  -0.278
   u_rebuild.g_row[5].g_column[7].stored[5]$_DFF_P_/D         0.953     -0.162  -1.115
   g_lane[1].u_lane.coef[2]$_DFF_P_/D                         0.476     -0.161  -0.637
   g_limb[2].u_integrator.seg_new[0]$_DFFE_PP_/D              0.021     -0.160  -0.181
   u_rebuild.g_row[4].g_column[3].stored[11]$_DFF_P_/D        0.728     -0.159  -0.887
   g_limb[0].u_integrator.seg_new[1]$_DFFE_PP_/D              0.106     -0.147  -0.253
   u_rebuild.g_row[8].g_column[8].stored[11]$_DFF_P_/D        0.865     -0.117  -0.982
   g_limb[2].u_integrator.seg_new[2]$_DFFE_PP_/D              0.095     -0.047  -0.142
   u_coef_wdata_gate.u_cell/GATE                              0.629     -0.044  -0.673
   mean extracted minus global route over 20 endpoints: -0.725 ns, from -1.199 to -0.102 ns

The worst endpoints at global route, in turn, read far better extracted:
the integrator differences gain 0.83 to 0.86 ns (-0.785 to +0.059 ns),
a lane product 0.84 ns and the rebuild unit's multiplier results 0.64 to
0.72 ns. The two estimates err in opposite directions by net length. Net
capacitance from the SPEF that each estimate writes, against extraction:

=====================  ======  ==================================  ==================================
Estimated net (fF)     Nets    Extracted / global-route estimate   Extracted / placement estimate
=====================  ======  ==================================  ==================================
under 5                34,637  0.54 (median 0.49)                  1.02 (median 0.98), 40,943 nets
5 to 10                9,107   0.63 (0.62)                         1.05 (1.05)
10 to 20               4,964   0.83 (0.81)                         1.06 (1.06)
20 to 50               6,243   0.94 (0.89)                         1.05 (1.06)
50 to 100              2,325   1.23 (1.09)                         1.11 (1.08)
100 to 200             1,270   1.20 (1.13)                         1.14 (1.08)
all nets               67,162  0.977 of the estimate's 792.4 pF    1.089 of the estimate's 711.5 pF
=====================  ======  ==================================  ==================================

(bins by each estimate's own net capacitance, so the net counts differ
between the columns). The global-route estimate doubles the capacitance
of short nets, which dominate paths of 30 to 39 levels, and falls short
on long ones; the placement estimate is within 2 to 14% in every bin.
Neither sees the long nets whose routes go round an SRAM: the worst
endpoints on extraction are the register window's read data, the bank
select ``coef_side`` into the rebuild unit's matrix, and the SRAM read
data into the integrators, all of them long nets between an SRAM channel
and the logic. On the path to ``u_rebuild.g_row[6].g_column[3].stored[5]``
the extraction gives 1.5 to 2 times the global-route capacitance on its
four long nets (for example 0.235 against 0.146 pF on an ``a21oi_2``)
and the launch clock 0.18 ns more latency.

So the global-route estimate, on which the flow decides whether to start
detailed routing, is 0.7 to 0.85 ns pessimistic on the deep datapaths
and up to 1.2 ns optimistic on the long nets. A setup figure of about
0.1 ns at global route means little on this block until the estimate is
corrected by net length; the placement estimate, scaled by about 1.09,
would serve for all but the nets round an SRAM.

7. Final database
=================

The final stage extracts the database with OpenRCX and reads it at both
corners. On that extraction the flow reports no setup or hold violation:

.. code-block:: text

   setup WNS, slow               0.248 ns
   setup TNS, slow               0.000 ns
   hold WNS, fast                0.015 ns
   setup violators                   0
   hold violators                    0

   slack    levels  startpoint                                  endpoint
    0.248    7      g_lane[*].u_lane.u_mult.product[*]          g_lane[*].u_lane.high_addend[*]
    0.323   39      g_limb[*].u_integrator.offset_new[*]        g_limb[*].u_integrator.difference[*]
    0.343   33      u_rebuild.g_lane[*].u_mult.stage2_upper_carry  u_rebuild.g_lane[*].result_q[*]
    0.347   23      u_mag0.rdata[*]                             g_limb[*].u_integrator.seg_new[*]

The worst hold path (+0.015 ns at the fast corner) runs from a lane's
``g_used.low`` register into the output stage's sum. The slew,
capacitance and fanout report lists no violation. The clock arrivals on
this extraction:

.. code-block:: text

   clk_core   slow  registers  7861  min  2.503  mean  2.717  max  3.482 ns
   clk_core   fast  registers  7861  min  1.082  mean  1.231  max  1.680 ns
   clk_fabric slow  registers   174  min  2.802  mean  2.825  max  2.853 ns
   clk_fabric fast  registers   174  min  1.204  mean  1.213  max  1.226 ns

The clk_core registers spread 0.979 ns at the slow corner, over the tree
check's 0.40 ns. The design holds 1,877,871 µm² of cells (45% of the
core, fill excluded), and the flow's power report reads 195 mW. The
layout and density pictures are
``R022_final_layout.png`` and ``R022_final_density.png``.

8. Sign-off
===========

``signoff run --record`` on R022's final database (``signoff_full/run``
of the run's build folder), with the pending rows of commit 2f66c72.
Every group passed except these:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row xfmr_engine:electrical: remove the row
   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.11806 ns (at least 0),
              g_lane[1].u_lane.u_mult.product[28]$_DFFE_PN_/Q to g_lane[1].u_lane.high_addend[10]$_SDFF_PP1_/D;
              7 of 16830 endpoints miss, by 0.3946 ns in all
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 187.91 ps (at most 150), u_output.g_sum[5].low[0]$_DFF_P_/CLK; 1 of 8035 pins over
         fail slew/shift/typ_1p20V_25C: (the same pin)
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row xfmr_engine:rtl: remove the row

Hold passed in both modes at every corner, and so did the port registers'
offsets from the mean arrival, LVS, IR drop, antennas, equivalence,
gate-level simulation, the bench, coverage and the mutant draw (survivors
21, 99, 100 and 109, as before). The electrical and rtl checks passed
their items; their pending rows, written before any routed database of
this RTL, had gone stale.

The setup miss is one the flow's final report did not show, since that
report read the nominal extraction at both corners: on the same path it
gave +0.248 ns, with 0.315 pF on the launch register's output where
sign-off extracts 0.351 pF at the slow corner. The launch register
``product[28]`` hangs behind two clock leaf buffers that the two ECO
rounds added for its clock slew (``clkleaf1_5``, ``clkleaf2_0``), and its
clock arrives 0.67 ns after the capture register's. Each round places
one leaf buffer at the centre of the slow pins of a tree net, and where
those pins lie far apart the new buffer is far from all of them, so that
the next round finds the same pins and adds another buffer in front.

DRC passed too, after 80 minutes (the kit's SRAMs as black boxes, density
not checked). The verdict:

.. code-block:: text

   SIGNOFF FAIL xfmr_engine (not signed off): 25 passed; failed: rtl, electrical;
   open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures (setup -0.118 ns, hold
+0.040 ns, 98,800 synthesized cells with the scan and tie cells, 57.8 mW).
Of the project's own checks, the four-state check, scan, floorplan,
abstract, views and IR feed points passed, and the tree check failed at
the slow corner (spread 0.979 ns against 0.400 ns; every port register
within 0.098 ns of its clock's mean):

.. code-block:: text

   FAIL signoff
   PASS xstate
   PASS scan
   PASS floorplan
   FAIL tree
   PASS abstract
   PASS views
   PASS power-sources
   6 passed, 2 failed

9. Trial U5: leaf buffers beside their registers
================================================

Among the 57 register clock pins that the first ECO round found over
0.150 ns of slew, the drivers were leaf buffers up to 850 µm from their
registers, mostly at the edges of the notch, where the tree builder's
obstruction handling and legalization had left them. Trial U5 adds to the
tree stage a pass that moves each leaf buffer (one whose loads are all
registers) to the centre of its registers where it stands over 100 µm
away. On R021's placement it moved 336 leaf buffers. On the global routes
before repair:

======  ========  ===========  ==========  ====================
Trial   Overflow  Route setup  Route hold  Tree on the routes
======  ========  ===========  ==========  ====================
U3      0         -0.689 ns    -0.078 ns   2.479 .. 3.162 ns
U5      0         -0.778 ns    -0.084 ns   2.479 .. 2.982 ns
======  ========  ===========  ==========  ====================

The spread on the routes falls from 0.683 to 0.503 ns. The change is not
in the flow at this commit; it was judged at global route only.
