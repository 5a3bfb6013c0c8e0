..
   ==========================================================================
   R023_third_eco_round.rst : third ECO round and the corner-scaled report
   ==========================================================================

=============================================
R023 Third ECO round on R022's routes
=============================================

R023 is ``make signoff`` at commit c8f6100. It differs from R022's commit
2f66c72 in four ways: a third ECO round as a stage of its own
(``make eco3``), the final report reading the extraction at 1.12 and 0.88
of nominal capacitance per corner as sign-off does, the correlation
report and its self-test, and a pending list without the sign-off rows.
No stage before the ECO rounds changed, so every stage key up to
``eco`` equals R022's: the run took R022's build folder with those
stamps, and ``make`` ran the third round, the final stage, the views and
sign-off. The keys hash every input of their stage, and at a fixed
thread count the flow has twice repeated stages exactly (R021 against
trial O of R020, R022 against trial U3); a build of this commit from an
empty folder has not been run.

1. Third ECO round
==================

The round extracted the second round's routed database at sign-off's
factors. Its reading of the worst functional path equals sign-off's on
R022's final database to the picosecond:

.. code-block:: text

   setup WNS, slow              -0.318 ns     (scan_en into 14 clock gates' SCE, flow only)
   setup TNS, slow              -4.043 ns
   hold WNS, fast                0.004 ns
   setup violators                  21

   slack    levels ends  startpoint                          endpoint
   -0.117    7      7    g_lane[*].u_lane.u_mult.product[*]  g_lane[*].u_lane.high_addend[*]
    0.053   23      1    u_mag0.rdata[*]                     g_limb[*].u_integrator.seg_new[*]

The ``scan_en`` paths exist only in the flow, which times ``scan_en``
with a 2.0 ns input delay so that shift paths get hold repair; both of
sign-off's modes hold it by case analysis. Twelve register clock pins
read over 0.150 ns of slew at the slow corner and got four more leaf
buffers. The repair left +0.113 ns and hold +0.051 ns on its estimate;
13 cells were new, resized or moved and 32 nets were routed again,
without violation after three iterations and with no antenna violation.

2. Final database
=================

With the extraction scaled per corner, the final stage reports:

.. code-block:: text

   setup WNS, slow               0.092 ns
   setup TNS, slow               0.000 ns
   hold WNS, fast                0.048 ns
   setup violators                   0
   hold violators                    0

   slack    levels  startpoint                     endpoint
    0.092   23      u_mag0.rdata[*]                g_limb[*].u_integrator.seg_new[*]
    0.103   18      g_limb[*].u_integrator.flux[*] g_limb[*].u_integrator.seg_new[*]
    0.114    7      coef_side                      g_lane[*].u_lane.coef[*]

   clk_core   slow  registers  7861  min  2.598  mean  2.820  max  3.688 ns
   clk_core   fast  registers  7861  min  1.043  mean  1.184  max  1.596 ns

The slew, capacitance and fanout report lists no violation. The latest
registers (3.688 ns) are the output stage's ``sum_index`` and
``g_sum[*].low[0]``, now behind three stacked leaf buffers, one from each
ECO round: each round put one buffer at the centre of pins about 900 µm
apart.

The flow's final report and sign-off now agree: sign-off reads the same
+0.092 ns and +0.048 ns (section 3).

3. Sign-off
===========

``signoff run --record`` on R023's final database, with the pending list
of commit c8f6100 (only the project's ``cell_count`` row). Every group up
to the mutant draw passed, with no pending row:

.. code-block:: text

   PASS lock design placement size structure antenna grid crossings
   PASS electrical parasitics slack corners equiv macros bench coverage
   PASS exceptions clocks constrained sdc routing power gatesim lvs rtl ir mutants

Worst slack per mode and corner, from sign-off's timing reports (ns):

=====  ================  ======  ======
Mode   Corner            Setup   Hold
=====  ================  ======  ======
func   slow_1p08V_125C   +0.092  +0.070
func   typ_1p20V_25C     +1.790  +0.080
func   fast_1p32V_m40C   +2.392  +0.048
shift  slow_1p08V_125C   +3.478  +0.070
shift  typ_1p20V_25C     +4.848  +0.080
shift  fast_1p32V_m40C   +5.582  +0.048
=====  ================  ======  ======

The clocks group passed its 16 items, the typical-corner clock slew of
``u_output.g_sum[5].low[0]`` among them. DRC passed after 69 minutes (the
kit's SRAMs as black boxes, density not checked), and the goals passed
(step 279 of 355 cycles, history latency 22 of 23, rebuild 115 of 150,
die 4.23321e6 of 4.25e6 µm²). Static IR drop read 0.132% on VDD and
0.137% on VSS, and the workload's power 57.8 mW at the typical corner.
The verdict:

.. code-block:: text

   SIGNOFF PASS xfmr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures. On sign-off's slow-corner SPEF,
read by the flow's timer in a session of its own, the late input
``sm_ready`` reaches the link gate's enable in ``u_rebuild`` with
+0.553 ns and its worst endpoint, ``mem_enable[2]``, with +0.099 ns
(design review, R5-2).

4. Correlation with sign-off
============================

``make report-correlation`` with the global-route database that R022 and
R023 share, R023's final database and sign-off's slow-corner SPEF of it:
the 20 worst endpoints at sign-off, with the flow's global-route estimate
of each (ns). The sign-off column repeats sign-off's own worst slack,
+0.092 ns.

.. code-block:: text

   endpoint                                                          estimate reference    diff
   g_limb[2].u_integrator.seg_new[1]$_DFFE_PP_/D                       -0.121     0.092  +0.213
   mem_enable[2]$_DFF_PN0_/D                                            0.113     0.099  -0.014
   g_limb[0].u_integrator.seg_new[2]$_DFFE_PP_/D                        0.195     0.103  -0.092
   mem_enable[3]$_DFF_PN0_/D                                            0.128     0.112  -0.016
   g_lane[0].u_lane.coef[15]$_DFF_P_/D                                  0.630     0.114  -0.516
   u_rebuild.g_row[8].g_column[5].u_entry_gate.u_cell/GATE              0.699     0.125  -0.574
   g_limb[0].u_integrator.seg_new[1]$_DFFE_PP_/D                        0.106     0.127  +0.021
   mem_write[2]$_DFF_PN0_/D                                             0.199     0.129  -0.070
   mem_write[0]$_DFF_PN0_/D                                             0.361     0.147  -0.214
   g_limb[1].u_integrator.seg_new[2]$_DFFE_PP_/D                        0.124     0.149  +0.025
   u_coef_wdata_gate.u_cell/GATE                                        0.629     0.149  -0.480
   u_rebuild.words_written_q[2]$_DFFE_PN0P_/D                           0.109     0.151  +0.042
   u_rebuild.g_row[6].g_column[3].stored[5]$_DFF_P_/D                   0.905     0.152  -0.753
   mem_write[1]$_DFF_PN0_/D                                             0.216     0.153  -0.063
   g_limb[1].u_integrator.seg_new[1]$_DFFE_PP_/D                        0.142     0.154  +0.012
   g_limb[1].u_integrator.difference[30]$_DFF_P_/D                     -0.785     0.154  +0.939
   u_rebuild.g_row[5].g_column[3].stored[5]$_DFF_P_/D                   0.872     0.169  -0.703
   u_rebuild.words_written_q[1]$_DFFE_PN0P_/D                           0.136     0.172  +0.036
   u_rebuild.g_lane[0].result_q[7]$_DFF_P_/D                           -0.478     0.174  +0.652
   mem_write[3]$_DFF_PN0_/D                                             0.241     0.180  -0.061
   mean reference minus estimate over 20 endpoints: -0.081 ns, from -0.753 to +0.939 ns

Between the global route and sign-off lie the detailed route and three
ECO rounds, so the differences mix the estimate's error (R022 record,
section 6) with the repairs: the integrator differences and the rebuild
unit's multiplier results, which the global-route estimate read 0.48 to
0.79 ns too slow, needed no repair, while the long nets from the
coefficient SRAMs' channel into the rebuild unit's matrix (``coef_side``,
``u_entry_gate``) lost 0.5 to 0.75 ns against the estimate.

The project's own checks after sign-off (``make signoff``):

.. code-block:: text

   PASS signoff
   PASS xstate
   PASS scan
   PASS floorplan
   FAIL tree
   PASS abstract
   PASS views
   PASS power-sources
   7 passed, 1 failed

   clk_core register spread                    1.023    0.400  FAIL

The tree check reads the nominal extraction at each corner; every port
register lies within 0.5 ns of its clock's mean, and the clk_core
registers spread 1.023 ns at the slow corner.

5. Not checked
==============

R023 did not start from an empty build folder, and ``signoff run
--release`` was not run on it. The tree check's failure has three causes
found in R022 and R023 (the output stage's gated trees across
``u_mag1``, leaf buffers far from their registers at the notch's edges,
and the ECO rounds' stacked clock leaf buffers); only the second has a
trial (U5 in the R022 record, judged at global route), and none is in the
flow at this commit.
