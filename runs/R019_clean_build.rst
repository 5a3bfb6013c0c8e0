..
   ==========================================================================
   R019_clean_build.rst : make signoff at the second freeze, first stages
   ==========================================================================

=======================================================
R019 make signoff at the second freeze, first stages
=======================================================

R019 is ``make signoff`` at commit d38c037, the second RTL freeze, from
an empty build folder at eight threads. This record gives the stages that
had ended when it was written: synthesis, floorplan, placement and the
tree, and global route up to its setup repair. Detailed routing, the ECO rounds, the final stage and sign-off had
not run.

1. Synthesis and floorplan
==========================

Synthesis gave 46,447 logic cells (763,582 um²). On the fixed outline
(bounding die 2434.56 x 1738.80 um) the cells and SRAMs start at 53.68%
of the L.

2. Placement and tree
=====================

=====================  ==========  ==========
Figure                 Placed      After tree
=====================  ==========  ==========
Setup WNS, slow        -1.091 ns   -0.421 ns
Setup TNS, slow        -31.27 ns   -0.541 ns
Setup violators        69          4
Hold WNS, fast         -0.201 ns   +0.041 ns
=====================  ==========  ==========

Before the tree the lane accumulators lead, with seven cells but 4 ns of
wire from the product's sign bit to the 35 saturation selects. The tree
repair (294 buffers, 551 hold buffers) leaves four endpoints:

.. code-block:: text

   slack    levels ends  startpoint -> endpoint
   -0.421    9      1    sm_ready -> u_coef_wdata_gate.u_cell/GATE
   -0.095    7      1    g_lane[*].u_lane.u_mult.product[*] -> g_lane[*].u_lane.high_addend[*]
   -0.024    9      1    g_lane[*].u_lane.u_mult.product[*] -> g_lane[*].u_lane.low_carry
   -0.002    7      1    g_lane[*].u_lane.u_mult.product[*] -> g_lane[*].u_lane.g_row[*].g_used.low[*]

The tree was balanced in three passes with 86 delay buffers. The tree
stage's report, with the SRAM taps and the fabric chain in place:

.. code-block:: text

   clk_core   slow  registers  7861  min  2.862  mean  3.004  max  3.173 ns
   clk_core   fast  registers  7861  min  1.241  mean  1.383  max  1.563 ns
   clk_fabric slow  registers   174  min  3.097  mean  3.121  max  3.143 ns
   clk_fabric fast  registers   174  min  1.284  mean  1.306  max  1.321 ns

The spread of the clk_core registers is 0.311 ns at the slow corner and
0.322 ns at the fast one.

3. Global route
===============

Global routing took 12 minutes. Its first repair_design, on the routed
estimate, ran for about an hour and inserted 1,961 buffers in 946 nets;
the incremental routes of those nets ended with congestion. The setup
repair that followed read:

.. code-block:: text

   setup WNS before repair, slow: -2.129 ns
          0* |   ...  |   -2.129 |     -218.0 |     -195.8 |    550 | u_output.g_sum\[0\].mid...
       final |   ...  |   -1.215 |      -95.7 |      -24.2 |     79 | u_output.g_sum\[0\].mid...

After the tree the same netlist read -0.421 ns over 4 endpoints on
placement estimates, so the routed estimate, on congested routes, costs
up to 1.7 ns. The worst endpoints are the middle field of the output
stage's history sum, whose six terms come from the four lanes across the
top band. Hold repair and the rest of the stage were still running when
this record was written.

The global-route stage of this flow ran once as a trial, at six threads,
on R018's tree database. Its figures on the routed estimate:

==================================  ==============================
Step                                Result
==================================  ==============================
repair_design                       1,706 buffers in 830 nets
Setup before repair, slow           -0.876 ns, 391 endpoints
Setup after repair, slow            -0.337 ns, 11 endpoints
Hold after repair, fast             +0.050 ns, 724 hold buffers
Incremental routes                  ended with congestion
==================================  ==============================

The worst endpoint after the setup repair is the enable of
``u_coef_wdata_gate`` from the input ``sm_ready``, the path that also
leads after the tree. It needs an RTL change of the kind that took
``sv_valid`` out of the sequencer's decode. The saved database of the
trial held no global routes, and its timing report stopped with EST-0005;
the report now runs in a session of its own and stops the stage in that
case (commit 0e894d3), so that detailed routing does not start on such a
database. R019, at commit d38c037, still has the report inside the
routing session.

4. Not checked
==============

Detailed routing, the ECO rounds, the final database, the views and
``signoff run`` had not run on R019.
