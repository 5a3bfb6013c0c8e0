..
   ==========================================================================
   R013_third_eco_round.rst : third ECO round on R011's routed database
   ==========================================================================

==============================================
R013 Third ECO round on R011's database
==============================================

R013 runs the ECO stage of commit eb4e50a once more (round 3) on the
database that R011's second round left, then the final stage and the GDS,
and a full ``signoff run --record``. The round adds the two steps that
R011's sign-off called for: a buffer for each slew or capacitance miss of
the extracted wires, and a new clock tap for each port register far from
the clock mean. Its setup margin is 0.10 ns (0.05 ns in R011).

R012 was to rebuild the whole flow with the back-to-back SRAM pairs 10 um
apart (commit 79e3f81). It read -1.225 ns at placement and -1.460 ns over
451 endpoints at global route, against -0.285 and -1.269 ns in R010, and it
was stopped in detailed routing to free the cores for this round.

1. Round 3
==========

The extraction listed five pins over their slew or capacitance limit and
``mem_enable[6]`` at 3.235 ns against a mean of 2.698 ns. The round's
figures are listed below.

==============================  ==============
Figure                          Round 3
==============================  ==============
Setup WNS, slow, before         -0.591 ns
Setup violators, before         63
Hold WNS, fast, before          -0.005 ns
Buffers for slew, capacitance   4
Port registers re-tapped        1
Repeaters (repair_design)       3
Setup repair                    62 resized,
                                37 buffers
Hold buffers                    2
Setup WNS, slow, after          -0.178 ns
Cells changed                   107
Nets rerouted                   314
Antenna nets after reroute      1, then 0
==============================  ==============

The extraction before the round read setup within 0.04 ns of sign-off's
figure for R011 (-0.591 against -0.632 ns), since both now read the same
routed wires. On nominal extraction the final stage reads setup at -0.083
ns (4 endpoints).

2. Sign-off
===========

``signoff_R013`` judged the result in both modes at the three corners. The
figures are listed below next to R011's last run.

================================  ===============  ===============
Figure                            R011c            R013
================================  ===============  ===============
Setup WNS, slow, func             -0.632 ns        -0.319 ns
Setup endpoints missed            69               14
Setup TNS, slow, func             -6.292 ns        -1.389 ns
Hold WNS, slow / typ / fast       +0.074 / +0.080  +0.072 / +0.079
                                  / +0.021 ns      / +0.020 ns
Slew misses, slow (pins)          4                0
Capacitance misses (pins)         1                1
Port register skew, slow          0.518 ns         0.500 ns
Clock pins over 150 ps, typical   0                1
================================  ===============  ===============

.. code-block:: text

   setup/func/slow: -0.319 ns, u_axi_regs.u_core.word_address[8] -> mem_write[7];
                    14 of 16217 endpoints miss, by 1.389 ns in all
                    -0.257 ns, u_output.g_history[*].pair[*] -> u_output.g_sum[*].low[*]
   capacitance:     u_coef_b0.u_macro/A_DOUT[47] 64.93 fF (at most 64)
   port_skew:       mem_enable[4]/CLK at 3.191 ns, mean 2.691 ns
   clock slew/typ:  mem_enable[6]/CLK 330 ps (at most 150)

   any   slow  hold  +0.072  g_limb[0].u_integrator.offset_old[30] -> u_mag0.rdata[31]
   any   fast  hold  +0.020  g_lane[2].u_lane.g_row[2].g_used.high[7] -> u_output.g_history[1].pair[23]

.. image:: R013_final_layout.png

3. Diagnosis
============

The new steps removed every slew miss and moved ``mem_enable[6]`` into the
window, but its new tap stands far from it, so its clock pin now sees
330 ps of slew at the typical corner. ``mem_enable[4]`` read under the
0.45 ns threshold in the extraction and 0.500 ns in sign-off. A fresh SRAM
output, ``u_coef_b0`` ``A_DOUT[47]``, lies 0.93 fF over its limit after the
reroute. The threshold is now 0.40 ns (commit 1015c00), and a fourth round
on this database is running at this commit; its leaf step will buffer the
slow clock pin.

The setup misses are the AXI window's write path to the SRAM write enables
(15 levels) and the output stage's history sum. Neither changed in three
rounds by more than resizing.

4. Verdict
==========

The full run ended SIGNOFF FAIL with 25 checks passed, among them DRC,
LVS, IR drop (0.10% and 0.13%), power (58.5 mW), gate-level simulation,
equivalence, coverage and mutants. ``rtl``, ``slack``, ``clocks`` and
``electrical`` were open on their pending rows. The one failed check was
``record``: the run wrote ``runs/signoff.csv`` (``--record``), so the
pending row that said the file was missing had nothing left under it.
That row is now removed, so every check that this run failed or left
open stands on the pending list; no run has confirmed the verdict since.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5453 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL xfmr_engine (not signed off): 25 passed; failed: record;
     open: rtl, slack, clocks, electrical
