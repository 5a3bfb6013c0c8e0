..
   ==========================================================================
   R016_tree_baseline.rst : fixed outline, tree spread and its cause
   ==========================================================================

==================================================
R016 Fixed outline, tree spread and its cause
==================================================

R016 runs the frozen RTL of R011 (commit 9e83d81's sources at commit
cf9cfec) through global route on the fixed outline: the L of R011, now
set by its notch corner (1213.44 x 865.62 um) instead of by the
synthesized area. The bounding die is 2434.56 x 1738.80 um (4,233,213
um²). The flow scripts were those of R011. R016 measured where the clock
tree's spread and the setup loss between the stages come from, and CTS
experiments on its placement (runs A to E below) chose the new tree.

1. Timing by stage
==================

The table gives the flow's own slack at the slow corner (func mode,
estimates at nominal wire capacitance).

==========================  =========  ==========  ==========
Figure                      Placed     After tree  Global rt.
==========================  =========  ==========  ==========
Setup WNS, slow             -1.225 ns  -0.648 ns   -1.460 ns
Setup TNS, slow             -12.77 ns  -6.403 ns   -129.6 ns
Setup violators             25         36          451
Hold WNS, fast              -0.270 ns  +0.038 ns   -0.302 ns
==========================  =========  ==========  ==========

The worst families at global route:

.. code-block:: text

   slack    levels ends  startpoint -> endpoint
   -1.460   14     20    u_axi_regs.cfg_enable -> mem_addr[*]
   -1.437   28     13    g_lane[*].u_lane.high_addend[*] -> g_lane[*].u_lane.g_row[*].g_used.high[*]
   -1.385   22      5    u_axi_regs.cfg_enable -> mem_enable[*]
   -0.995    3      5    state_side -> g_limb[*].u_integrator.g_split.high[*]
   -0.906   17      1    sv_valid -> u_sequencer.sv_ready
   -0.759   24      4    g_lane[*].u_lane.u_mult.product[*] -> g_lane[*].u_lane.low_carry

The window decode into the SRAM port registers, the lane accumulators
(ripple adders from a plain ``+``) and the ``sv_valid`` decode set the
RTL changes of commit 2abdc89. Global routing ended without overflow
(Metal2 51.9%, Metal3 53.5%, Metal4 18.6%, Metal5 20.4% used).

2. Clock tree
=============

The table gives the clk_core registers' arrival at the slow corner from
``tree_report.tcl`` (7,572 registers).

======================  =========  =========  =========  =========
Stage                   Min        Mean       Max        Spread
======================  =========  =========  =========  =========
After tree (4_2_cts)    2.562 ns   2.911 ns   3.304 ns   0.741 ns
Global route (5_1_grt)  2.389 ns   2.889 ns   3.700 ns   1.311 ns
======================  =========  =========  =========  =========

After the tree, each clock gate's own subtree is tight (under 0.03 ns
for most), but the subtrees' means range from 2.58 to 3.30 ns. The
builder puts the 157 clock gates on a tree of their own and balanced it
against the free registers on its own delay model, and chains of up to
14 buffers reached some gates against 5 for others. At global route the
leaf nets of some gated subtrees detour around the SRAMs, which no track
crosses below Metal5: one net of the output stage's ``low_clk`` tree has
317 um of half-perimeter and over 3 mm of route guides, and that subtree
alone spreads 0.78 ns.

3. Tree experiments on R016's placement
=======================================

Each experiment ran the tree stage on R016's 3_3_place.odb at four
threads and was measured with the same report (slow corner, wire
capacitance 1.12 times nominal).

===  =========================================================  =========  =========
Run  Change                                                     Mean       Spread
===  =========================================================  =========  =========
A    clock gates clustered at 60 um (builder default 1,569 um)   2.929 ns   0.859 ns
B    A with ``-balance_levels``                                 2.929 ns   0.859 ns
C    A, then balanced on the timer's arrivals (window 0.30)     3.158 ns   0.770 ns
D    C with repeaters every 400 um instead of 250               2.899 ns   0.676 ns
E    D, every pass measured after legalization                  2.905 ns   0.326 ns
===  =========================================================  =========  =========

Balancing on the timer's arrivals holds only when it measures a legal
placement: in C and D the builder's buffers moved by up to 300 um in the
last legalization and undid it. Run E needed 55 delay buffers. The flow
now balances as in E with a window of 0.25 ns, after the tree on
placement estimates and again after global route on the routes.

4. Not checked
==============

R016 stopped after global route by plan. No detailed route, extraction or
sign-off ran on it.

.. image:: R016_place_layout.png
