..
   ==========================================================================
   R011_routed.rst : first routed, extracted and signed-off run
   ==========================================================================

==============================================
R011 Routed frozen RTL, ECO rounds, sign-off
==============================================

R011 continues R010 (frozen RTL of commit 9e83d81, flow of commit 81bb825
to global route) through detailed routing, the final stage, the GDS and
three full ``signoff run`` passes. The detailed route and final stage ran
with the flow of commit ad7625a. The ECO stage was then written on this
database: its first round ran with the scripts of commit 867d549, its
second and the final stage with those of commit c0c376b. The crossing
figures of section 5 come from the report that commit faadd43 added, run
on the final database. A clean rebuild names the first
round's leaf buffers ``clkleaf1_*`` where this database has
``clkleaf_*``.

1. Detailed route
=================

Global routing (R010) ended with no overflow after 14 extra iterations.
The detailed router reached no marker in six passes. Antenna repair took
two rounds, and each round's reroute ended clean.

.. code-block:: text

   Number of violations = 23754, 6377, 6085, 210, 6, 0
   antenna round 1: 25 nets -> 524, 46, 25, 0
   antenna round 2:  1 net  ->   4, 0
   Total wire length = 5055214 um, vias 480664

2. Sign-off of the routed database
==================================

The first full run (``signoff_R011a``) read the final database before any
ECO. It was stopped in DRC once the second run had started, so it has no
verdict. The figures are listed below with those of the later runs in
section 4.

The misses fell into four classes:

- setup at the slow corner, -2.180 ns over 276 endpoints, led by the bank
  select ``coef_side`` and by single gates on detoured wires (an
  ``inv_1`` on 0.235 pF, 1.1 ns of delay);
- hold, -0.197 to -0.255 ns over 30 to 48 endpoints, on the history
  registers of the output stage;
- slew and capacitance on four nets whose routes detour (a ``nand4_1`` on
  0.20 pF, 4.1 ns), and 177 ports wired straight to logic;
- clock slew at the typical corner, 584 ps on 49 register clock pins,
  all on upper tree buffers that also drive a few registers 150 to 1,000 um
  away;

LVS, the grid, macros, placement, antennas, routing, IR drop (0.10% on
each rail), gate-level simulation, equivalence and the power analysis
passed. The kit's wells deck marked 516 NW.b1 PWell gaps inside the SRAMs
``u_state1`` and ``u_mag0``, which abut at 2.18 um, in sign-off's view of
them. Sign-off does not judge the inside of the kit's SRAMs, and its DRC
check passed in the later runs, whose decks all ended. The gap between
back-to-back pairs was raised to 10 um (commit 79e3f81) before that was
seen, and is kept as a margin. The ``rtl`` check found three rebuild multiplier registers that
synthesis had removed (listed under ``[[retimed]]`` since), and the
structure check two constant AXI response bits and four unread address
bits (listed under ``[[allow]]``).

3. ECO stage
============

The ECO stage (``flow/scripts/eco.tcl``) repairs on parasitics extracted
from the routed database, at 1.11 and 0.89 times nominal for the slow and
fast corners. Only new, resized and moved cells are legalized, and only
the nets whose pins changed are routed again. The first round also buffers
every switching port and puts a leaf buffer in front of each group of
register clock pins over 0.15 ns of slew at the slow corner.

Two faults of the first version were found on this database. Buffer
removal in setup repair merged two routed nets and stopped the
incremental global route with GRT-0703, so it is skipped. The second
corner of each extraction came out at 0.80 of nominal instead of 0.89,
since ``adjust_rc`` scales from the factor it applied last.

The rounds are summarized below, each on its own extraction before
rerouting.

==============================  ==============  ==============
Figure                          Round 1         Round 2
==============================  ==============  ==============
Setup WNS, slow, before         -2.147 ns       -0.914 ns
Setup violators, before         271             111
Hold WNS, fast, before          -0.179 ns       -0.213 ns
Port buffers                    56 in, 192 out  none
Clock leaf buffers              34              1
Repeaters (repair_design)       136             15
Setup repair                    196 resized,    53 resized,
                                48 buffers      19 buffers
Hold buffers                    138             44
Setup WNS, slow, after          -0.440 ns       -0.541 ns
Cells changed                   779             132
Nets rerouted                   1,653           363
Antenna nets after reroute      6, then 0       0
==============================  ==============  ==============

After the second round the final stage reads setup at -0.308 ns (4
endpoints) and hold at -0.024 ns (10 endpoints) on nominal extraction.
The SRAM inputs carry 42 hold buffers.

4. Sign-off after the ECO rounds
================================

``signoff_R011b`` read the database after the first round, and
``signoff_R011c`` after the second. Both ended SIGNOFF FAIL. Besides the
misses below, the pending file of their commits still held rows for checks
that had passed (placement, grid, routing, DRC, LVS and others), which the
command fails as well; those rows are gone since. The figures of the three
runs are listed below.

================================  ===============  ===============  ===============
Figure                            R011a (no ECO)   R011b (round 1)  R011c (round 2)
================================  ===============  ===============  ===============
Setup WNS, slow, func             -2.180 ns        -0.960 ns        -0.632 ns
Setup endpoints missed            276              119              69
Setup TNS, slow, func             -113.2 ns        -17.83 ns        -6.292 ns
Setup WNS, typical, fast          met              met              +1.382, +2.065
Hold WNS, slow / typ / fast       -0.255 / -0.226  -0.224 / -0.254  +0.074 / +0.080
                                  / -0.197 ns      / -0.247 ns      / +0.021 ns
Hold endpoints missed, fast       48               18               0
Output budget, scan_out[0]        met              -0.025 ns        met
Slew misses, slow (pins)          5                4                4
Capacitance misses (pins)         1                1                1
Ports without a buffer            177              0                0
Clock pins over 150 ps, typical   49               0                0
Port register skew, slow          0.579 ns         0.531 ns         0.518 ns
IR drop VDD / VSS                 0.10 / 0.10%     0.10 / 0.13%     0.10 / 0.13%
DRC check                         not ended        pass             pass
LVS, grid, macros, routing        pass             pass             pass
Equivalence, gate-level bench     pass             pass             pass
Power, workload                   not ended        58.43 mW         58.47 mW
================================  ===============  ===============  ===============

The worst setup and hold path of R011c at each corner are listed below.
Both modes give the same hold paths.

.. code-block:: text

   func  slow  setup  -0.632  u_axi_regs.u_core.word_address[8] -> mem_write[7]
   func  typ   setup  +1.382  u_core_regs.win_wdata[41] -> scan_out[0]
   func  fast  setup  +2.065  u_core_regs.win_wdata[41] -> scan_out[0]
   shift slow  setup  +3.705  rst_core_n -> u_core_reset.sync1
   any   slow  hold   +0.074  g_limb[0].u_integrator.offset_old[30] -> u_mag0.rdata[31]
   any   typ   hold   +0.080  g_limb[0].u_integrator.offset_old[30] -> u_mag0.rdata[31]
   any   fast  hold   +0.021  g_lane[2].u_lane.g_row[2].g_used.high[2] -> u_output.g_history[1].pair[20]

The worst setup path runs from the AXI window's word address to the SRAM
write enables through 15 levels.

.. code-block:: text

   setup/func/slow: -0.632 ns, u_axi_regs.u_core.word_address[8] to mem_write[7];
                    69 of 16217 endpoints miss, by 6.292 ns in all
   slew/func/slow:  u_rebuild.g_lane[2].operand_a[8]/D 3.949 ns (at most 2.507)
   slew/func/typ:   u_coef_b1.u_macro/A_DIN[57] 0.948 ns (at most 0.476)
   capacitance:     u_mag1.u_macro/A_DOUT[53] 68.7 fF (at most 64)
   port_skew:       mem_enable[6]/CLK at 3.210 ns, mean 2.692 ns

The three remaining wire misses were left by ``repair_design`` in both
rounds. It finds them but judges their wires from placement, where they
are short, so it adds nothing. The ``rtl`` check of R011b and R011c ran
with a ``[[retimed]]`` entry for the removed multiplier bits, and failed
because nothing behind it changed in its random cycles. The bits are
constant, so the entry was taken out and the check's miss is listed in
``signoff/pending``.

5. Trees and crossings
======================

The trees on the final database, extracted at nominal, are listed below.

.. code-block:: text

   clk_core   slow  registers  7572  min  2.211  mean  2.598  max  3.600 ns
   clk_core   fast  registers  7572  min  0.966  mean  1.162  max  1.838 ns
   clk_fabric slow  registers   158  min  2.547  mean  2.558  max  2.572 ns
   clk_fabric fast  registers   158  min  1.083  mean  1.089  max  1.099 ns
   SRAM clock pins  slow 1.380 to 1.797 ns, fast 0.622 to 0.802 ns

   clk_fabric to clk_core   slow  setup    0.292 ns
   clk_fabric to clk_core   fast  hold     0.081 ns
   clk_fabric to clk_core   slow  hold     0.485 ns
   clk_core   to clk_fabric slow  setup    1.835 ns
   clk_core   to clk_fabric fast  hold     0.138 ns
   clk_core   to clk_fabric slow  hold     0.527 ns

The picture shows the final layout and its cell density.

.. image:: R011_final_layout.png

.. image:: R011_final_density.png

6. Next
=======

Run R012 (commit 79e3f81, then the ECO scripts of commit eb4e50a) stands
the back-to-back SRAM pair 10 um apart, and its ECO rounds buffer the
remaining slew and capacitance misses and move the late port register to
a tree buffer near the mean. The setup misses need the
window write path to the SRAM write enables and the read-data selects to
close in the ECO rounds or, failing that, an RTL change with this record
as its reason.

7. Own checks and what was not checked
=======================================

On R011's final database the hand-off views (``make views``) were written
and the abstract check passed, the scan shift simulation passed all eight
chains (17 checks), and the floorplan check passed once it could read a
routed database (commit 4dbedad).

.. code-block:: text

   check_abstract: passed
   PASS chain 7 shift: 2006 pattern bits after 158 cycles, measured 158
   17 passed, 0 failed
   utilization over the L at the start of placement: 53.06 %
   check_floorplan: passed

``runs/signoff.csv`` was not written, since no R011 run used
``--record``. Sign-off's DRC did not check density. ``make signoff`` has
not yet run end to end from a clean checkout.
