..
   ==========================================================================
   R014_fourth_eco_round.rst : fourth ECO round, partial sign-off
   ==========================================================================

==============================================
R014 Fourth ECO round on R011's database
==============================================

R014 runs the ECO stage of commit 1015c00 (port-register threshold 0.40
ns) once more (round 4) on R013's database, then the final stage and the
GDS. Sign-off ran only its layout and timing groups (``signoff_R014``,
verdict PARTIAL); the function groups, DRC, LVS, IR drop and power did
not run on this database.

1. Round 4
==========

The extraction found no pin over its slew or capacitance limit, one
register clock pin over 0.15 ns of slew (``mem_enable[6]``, which got a
leaf buffer), and ``mem_enable[4]`` and ``mem_enable[5]`` over 0.40 ns
from the mean, which moved to a tree buffer near the mean.

==============================  ==============
Figure                          Round 4
==============================  ==============
Setup WNS, slow, before         -0.487 ns
Setup violators, before         14
Hold WNS, fast, before          -0.044 ns
Repeaters (repair_design)       4
Setup repair                    35 resized,
                                32 buffers
Hold buffers                    2
Setup WNS, slow, after          -0.057 ns
Cells changed                   72
Nets rerouted                   241
==============================  ==============

2. Sign-off
===========

The figures are listed below next to R013's.

================================  ===============  ===============
Figure                            R013             R014
================================  ===============  ===============
Setup WNS, slow, func             -0.319 ns        -0.186 ns
Setup endpoints missed            14               9
Setup TNS, slow, func             -1.389 ns        -0.543 ns
Hold WNS, worst corner            +0.020 ns        +0.029 ns
Capacitance misses (pins)         1                1
Port register skew, slow          0.500 ns         0.601 ns
Clock pins over 150 ps, typical   1                0
================================  ===============  ===============

.. code-block:: text

   setup/func/slow: -0.186 ns, u_output.g_history[1].pair[0] -> u_output.g_sum[2].low[12];
                    9 of 16217 endpoints miss, by 0.5425 ns in all
   capacitance:     u_coef_b0.u_macro/A_DOUT[47] 64.93 fF (at most 64)
   port_skew:       mem_enable[6]/CLK at 3.292 ns, mean 2.691 ns

.. image:: R014_final_layout.png

3. Diagnosis
============

The AXI window's write path to the SRAM write enables now meets, and the
output stage's history sum leads the remaining setup misses. The leaf
buffer that cured ``mem_enable[6]``'s clock slew put it 0.601 ns after the
mean: its re-tap of round 3 went to the nearest tree buffer in the window,
which stands far from it. A re-tap needs a buffer of its own beside the
register, fed from a tap that arrives early by that buffer's delay. The
SRAM output at 64.93 fF read under its limit in the round's extraction,
which scaled capacitance by 1.11; commit c38f221 scales it by 1.12 as
sign-off does.

4. Round 5 (R015)
=================

R015 ran a fifth round with the scripts of commit f730a76 on R014's
database: capacitance scaled by 1.12 and 0.88 only, and the late port
register ``mem_enable[6]`` given a clock buffer of its own beside it, fed
from a tree buffer 0.15 ns ahead of the mean. The extraction now read that
register exactly as sign-off had (3.292 ns against a mean of 2.691 ns),
but it still missed the SRAM output at 64.93 fF. The round made things
worse, and R014 stays the best database.

.. code-block:: text

   R015 setup/func/slow: -0.723 ns, u_output.g_history[1].pair[0] -> u_output.g_sum[2].low[2];
                         27 of 16217 endpoints miss, by 2.276 ns in all
   R015 port_skew:       mem_enable[7]/CLK at 3.241 ns, mean 2.694 ns
   R015 capacitance:     u_coef_b0.u_macro/A_DOUT[47] 64.93 fF (at most 64)

On nominal extraction after the round the history sum read -0.540 ns and
the ``sm_ready`` paths to the SRAM enables -0.289 ns over eight
endpoints, where the round's own estimate had been -0.237 ns before
rerouting. Rerouting 153 nets moved the history-sum paths by about
0.3 ns, more than any round's margin. Further rounds on this database
trade one path family for another; the history sum (24 levels through
the output stage's adder) and the window write path need their logic
shortened, which is an RTL change with these records as its reason.
