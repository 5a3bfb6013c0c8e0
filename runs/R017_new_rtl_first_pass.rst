..
   ==========================================================================
   R017_new_rtl_first_pass.rst : changed RTL and tree, stopped at global route
   ==========================================================================

===========================================================
R017 Changed RTL and balanced tree, stopped at global route
===========================================================

R017 took commit ebbb6fa (the RTL changes of 2abdc89, the balanced clock
tree, the SRAM read capture cells fixed at their pins, wire capacitance
scaled per corner in every estimate, setup repair at global route) from
synthesis towards sign-off. It stopped in global route: the clock balance
read global-route parasitics inside incremental routing, which OpenROAD
refuses (EST-0005). Commit 13af023 fixes both causes found below.

1. Synthesis and placement
==========================

Synthesis gave 46,312 logic cells (761,159 um²) against 46,665 for the
RTL of R011, with 7,845 clk_core registers (273 more, mostly in the
three-stage history sum). The fixed outline starts at 53.59% utilization
over the L.

=====================  ==========  ==========
Figure                 Placed      After tree
=====================  ==========  ==========
Setup WNS, slow        -1.112 ns   -0.363 ns
Setup TNS, slow        -11.89 ns   -0.900 ns
Setup violators        36          10
Hold WNS, fast         -0.192 ns   +0.039 ns
=====================  ==========  ==========

After the tree the worst path is the input ``sm_ready`` into the enable of
a clock gate (10 levels), then the lane accumulators:

.. code-block:: text

   slack    levels ends  startpoint -> endpoint
   -0.363   10      1    sm_ready -> u_coef_wdata_gate.u_cell/GATE
   -0.099   27      9    g_lane[*].u_lane.u_mult.product[*] -> g_lane[*].u_lane.g_row[*].g_used.low[*]
   +0.032   27      1    g_lane[*].u_lane.u_mult.product[*] -> g_lane[*].u_lane.low_carry

The lane adders are prefix adders in the RTL, yet the path still has 27
cells: it ends in a chain of ``a21oi_2`` cells, a ripple carry. ABC's area
script maps without a delay target, and its area recovery lets every path
grow to the longest one in its own delay model, which has no wires. A copy
of the script with ``map -D 4500`` gave the identical netlist (46,312
cells, the same placed slack to the picosecond), so the mapper's own
critical path is longer than that target. This is open.

2. Clock tree
=============

The balanced tree (80 delay buffers in three passes) reads at the slow
corner, from the tree stage's own report:

.. code-block:: text

   clk_core   slow  registers  7845  min  2.766  mean  2.905  max  3.042 ns
   clk_core   fast  registers  7845  min  1.218  mean  1.347  max  1.508 ns
   clk_fabric slow  registers   158  min  2.985  mean  3.003  max  3.021 ns

That is a spread of 0.276 ns, against 0.741 ns for R016's tree on the old
RTL.

3. Global route
===============

Global routing ended with congestion after its 30 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          308743        162284           52.56%             0 /  1 / 55
   Metal3          504231        283639           56.25%             2 /  1 / 48
   Metal4          569179        119232           20.95%             1 /  1 / 564
   Metal5          685995        138296           20.16%             3 /  0 / 31

Of the 667 congested tiles, 544 lie between x = 0 and 500 um and y = 600
and 800 um, over ``u_mag1`` (y = 635 to 754 um) and its pin strip below.
The 746 read capture cells of R017 stand in such strips, four rows deep
under each data pin, beside the SRAMs' own port registers. R016, with the
same outline and no capture cells, routed without overflow. Commit 13af023
drops the fixed capture cells and bounds every SRAM read load instead by a
20% capacitance margin in each repair_design.

4. Not checked
==============

No detailed route, extraction or sign-off ran on R017.
