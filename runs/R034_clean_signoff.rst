..
   ==========================================================================
   R034_clean_signoff.rst : uninterrupted rebuild of commit 0346842
   ==========================================================================

==================================================
R034 Uninterrupted rebuild with the DRC ECO sizing
==================================================

R034 is ``make signoff`` of commit 0346842 from a fresh clone, with
``build/`` linked to an empty folder, at the Makefile's 8 threads. It ran
from 03:02 to 07:31 without a stop. Commit 0346842 carries the RTL
of commit 1dd447b and R033's flow, and its DRC ECO stage sizes up the
driver of each net named in a marker (R033 record, section 8). R034 is
the first single run of one commit that builds this RTL through to
sign-off.

1. Stages
=========

Every stage key up to the third ECO round equals that of R033, and every
figure of those stages repeats R033's exactly:

=====================================  ===============  ===============
Figure                                 R033             R034
=====================================  ===============  ===============
global route overflow                  0                0
detailed routing start, setup WNS      -0.086 ns        -0.086 ns
detailed routing start, TNS            -0.169 ns        -0.169 ns
hold WNS at that point, fast           +0.046 ns        +0.046 ns
ECO round 1, before and after          -0.191, +0.011   -0.191, +0.011
ECO round 2, before and after          -0.034, +0.062   -0.034, +0.062
ECO round 3, before and after          -0.107, +0.075   -0.107, +0.075
final, flow's extraction               +0.062 ns        +0.062 ns
=====================================  ===============  ===============

The global route uses 43.4% of Metal2 and 50.4% of Metal3, with no
overflow on any layer (``5_1_global_route.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          400527        173781           43.39%             0 /  0 /  0
   Metal3          504231        253978           50.37%             0 /  0 /  0
   Metal4          615382        101282           16.46%             0 /  0 /  0
   Metal5          685696        136384           19.89%             0 /  0 /  0

The DRC ECO stage routed again the four nets under R030's M2.b marker,
sized ``coef_port_wdata[53]$_DFF_P_`` up to ``sg13g2_sdfrbpq_2`` one site
to the left, and routed its six nets again, the clock leaf net
``clknet_3_2__leaf_coef_wdata_clk_clone3`` among them. The router ended
with no violation. The final DEF and netlist are byte for byte those of
the R033 rerun at the same commit (equal MD5 sums), so the two runs give
the same layout.

Stage times (wall clock): synthesis to the tree 15 minutes, global route
14, detailed route 74, the ECO stage 56, the third round 23, DRC ECO 9,
final 2, views 4, sign-off 69 (beside the release run) and the project's own checks 4.

2. Sign-off
===========

``make signoff`` ends with ``signoff run --record`` at commit 0346842.
Beside it, ``signoff run --release`` read the same build folder from a
clone at commit 00003e2, whose files differ from 0346842 only in the
testbench (the ``ctrl_stall`` test), ``design.json``'s bench list and
documents:

.. code-block:: text

   SIGNOFF PASS xfmr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed

   setup_slack_func_slow_1p08V_125C_ns    0.061539
   hold_slack_func_fast_1p32V_m40C_ns     0.051043
   hold_slack_shift_fast_1p32V_m40C_ns    0.051048
   clock_skew_ns                          0.373
   port_skew_ns                           0.116
   clock_slew_ps                          73.14
   ir_drop_pct                            0.1158
   drc_violations                         0
   router_violations                      0
   power_mw                               59.60
   die_area_um2                           4,233,212.928
   logic_cells                            46,446

The ``--record`` run at 0346842 reads SIGNOFF PASS (29 passed; its
record group writes ``runs/signoff.csv`` and compares nothing), with the
same figures. ``runs/signoff.csv`` is unchanged from the R033 rerun, and
the release run's record group passes 18 of 18 items against it.

The project's own checks of ``make signoff`` pass, 9 of 9 (four-state,
scan shift on the final netlist, floorplan at 53.60%, routes, tree,
abstract, views and power sources). The tree check reads the same figures
as R033 on each corner's own extraction: 0.373 ns of spread over the
7,861 ``clk_core`` registers at the slow corner, 0.158 ns at the fast
corner, and port registers +0.116 ns and -0.069 ns from their clock's
mean.

Against R033's first release run, the short is gone, and the rerouted
SRAM data pin that failed in R033's rerun at 58fc9cf (0.611 ns) is no
longer the worst:

=====================================  ===============  ===============
Figure                                 R033, first      R034
=====================================  ===============  ===============
routing, LVS                           fail (short)     pass
router violations (sign-off)           3                0
worst slew, limit 0.5952 ns            not recorded     0.554 ns (1)
setup WNS, slow, func                  +0.062 ns        +0.062 ns
hold WNS, fast                         +0.051 ns        +0.051 ns
bench, gate-level simulation           15, 22 items     16, 24 items
mutants, control mutants               29 of 30, 17/20  29 of 30, 17/20
coverage, lines and branches           99.8%, 99.8%     99.8%, 99.8%
verdict                                FAIL             PASS
=====================================  ===============  ===============

(1) ``u_coef_b1`` ``A_DIN[22]``, slow corner, func.

The worst setup path families on the flow's final extraction
(``final_timing.txt``), as in R033:

.. code-block:: text

   slack  levels  startpoint                            endpoint
   0.062      25  g_limb[*].u_integrator.flux[*]/Q      g_limb[*].u_integrator.seg_new[*]/D
   0.181      22  u_mag0.rdata[*]/Q                     g_limb[*].u_integrator.seg_new[*]/D
   0.200       8  u_rebuild.g_lane[*].slot_q[*][*]/Q    u_rebuild.g_lane[*].old_value[*]/D
   0.212      27  u_input.beat0[*]/Q                    g_limb[*].u_integrator.lower_sum[*]/D
   0.215       4  stall_top/Q                           g_lane[*].u_lane.u_mult.stage1_sum[*]/D

The picture of the final database is ``R034_final_picture.png``.

3. What stays open
==================

- The router's own check passed the short that sign-off found on R033's
  first database, and the DRC ECO stage removes it from a listed marker.
  A new short needs its own marker line and another run from that stage.
- The DRC ECO stage still routes again the nets under R030's marker,
  which on this layout lies on a clock-gate clone.
- After a rebuild, the step boundary waits for a history beat that
  ``sh_ready`` holds. The specification states it, and no bench test
  checks it.
