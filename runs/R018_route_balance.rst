..
   ==========================================================================
   R018_route_balance.rst : tree balance on global-route parasitics
   ==========================================================================

====================================================
R018 Tree balance on global-route parasitics
====================================================

R018 took commit 13af023 (R017 without the fixed read capture cells, a
20% capacitance margin in every repair, and the tree balanced a second
time on global-route parasitics) from synthesis into global route, where
repair stopped with EST-0104. Commit d38c037 drops the second balance.

1. Placement and tree
=====================

=====================  ==========  ==========
Figure                 Placed      After tree
=====================  ==========  ==========
Setup WNS, slow        -0.625 ns   -0.438 ns
Setup TNS, slow        -9.681 ns   -1.568 ns
Setup violators        59          7
Hold WNS, fast         -0.208 ns   +0.028 ns
=====================  ==========  ==========

After the tree the worst paths are the input ``sm_ready`` into the enable
of ``u_coef_wdata_gate`` (10 levels, -0.438 ns) and the divider's pivot
register into its triple register (25 levels, -0.405 ns). The lane
accumulators came out at 7 to 9 levels in this placement, against 27 in
R017 with the same netlist. The tree after balancing:

.. code-block:: text

   clk_core   slow  registers  7845  min  2.834  mean  2.967  max  3.192 ns
   clk_core   fast  registers  7845  min  1.231  mean  1.375  max  1.536 ns
   clk_fabric slow  registers   158  min  2.989  mean  3.031  max  3.080 ns

2. Global route
===============

Without the read capture cells global routing ended without overflow
after 29 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          308743        163654           53.01%             0 /  0 /  0
   Metal3          504231        280463           55.62%             0 /  0 /  0
   Metal4          569179        109795           19.29%             0 /  0 /  0
   Metal5          685995        142903           20.83%             0 /  0 /  0

On the routes the clk_core registers arrived from 2.537 to 3.927 ns at
the slow corner, against 2.834 to 3.192 ns on placement estimates: some
branches gained up to 0.74 ns on their routes and others lost 0.3 ns. The
balance on the routes needed 273 delay buffers in three passes and left
the registers at 3.940 to 4.189 ns, a spread of 0.25 ns but an insertion
delay about 1 ns above the tree stage's. The repair that followed stopped
with ``[ERROR EST-0104] inconsistent parasitics state``. The second
balance is dropped: it raised the insertion delay by a nanosecond, and it
left the parasitics in a state that repair could not use. Why some
branches lose 0.74 ns between placement estimates and routes is open.

3. Not checked
==============

No detailed route, extraction or sign-off ran on R018.
