..
   ==========================================================================
   R033_ctrl_sampling.rst : configuration sampling fix, laid out again
   ==========================================================================

=======================================================================
R033 Configuration sampling fix, with the buffering global-route repair
=======================================================================

R033 builds the RTL of commit 1dd447b, which samples ``CTRL`` in every
cycle from a step boundary until the next first voltage beat (section 1),
with two check changes (section 2) and one flow change: the setup repair
at global route may insert buffers (section 3). It is ``make signoff``
from a fresh clone of commit 884425d with ``build/`` linked to an empty
folder, at the Makefile's 8 threads. The run was stopped once, in its
first ECO round, by a signal meant for a side build (R033x below), and
``make signoff`` was started again in the same folder at once. The stage
keys then found synthesis to detailed routing done and reran the ECO
stage from its start. Before the views and sign-off were reached the
clone was moved to commit 700ee55, which changes only the testbench,
``design.json``'s bench list and documents against 884425d; no stage key
changes, so the layout is that of 884425d's files. Sign-off ran on
700ee55's bench.

R033x, a clean build of commit 4200707 (the same RTL and checks, with the
sizing-only repair at global route of R032), ran beside R033 from the
same start. Its synthesis, placement and tree databases had the same
stage keys as R033's. It was stopped in its second ECO round so that
R033 had the machine to itself; its figures up to that point are given
for comparison.

1. Cause and change
===================

The interface specification, section 3.1, samples ``ENABLE`` and
``LAST`` while the engine is idle and in every cycle after a step
boundary until the first voltage beat of the next step is transferred. In
``step_sequencer`` a boundary with ``ENABLE`` high went straight to the
prime slot and latched ``LAST``, and neither the prime slot nor the wait
after it looked at the configuration again. Clearing ``ENABLE`` before
the first beat left ``BUSY`` and ``sv_ready`` high, the engine took the
next step's beats with ``ENABLE`` clear, and a ``LAST`` written after the
boundary was ignored for the next step. A fabric reset, which the core
sees as ``ENABLE`` low, did not stop it either.

The sequencer now marks the cycles in which it is in the prime slot or
the wait after it, before transformer 0, with no beat counted. In those
cycles ``LAST`` is taken again, and a low sampled ``ENABLE`` (from the
register, a fabric reset or the core-reset flag) returns it to idle
unless a beat is transferred in the same cycle. The stop decodes no
memory read, so the last coefficient read of a stopped prime slot lands
no later than the earliest restart, which sets the coefficient word
count anew; an assertion checks at every prime that no coefficient read
was decoded in the cycle before. Under a stall the sequencer is held, so
a stop waits for the stall to clear, and no voltage beat is taken
meanwhile; the specification now says so.

The bench test ``ctrl_sampling`` (commit 700ee55) runs the three cases of
the report (``ENABLE`` cleared while waiting, after reset and after a
completed step; ``LAST`` 1 to 4 written after a boundary; a fabric
reset while waiting) and sweeps an ``ENABLE`` clear and a ``LAST``
change over every core cycle from a step's last voltage beat to two
cycles past the next first beat, deciding each point from the write's
handshake cycle and the first beat's cycle at the ports. On the previous
sequencer it fails in every part (76 errors, for example ``6 voltage
beats taken, expected 0`` and ``the first beat of the next step was
taken at edge 31883, 5 cycles after ENABLE was cleared at edge 31878``);
on the current one it passes in 2.2 s. The window test's refused-while-
busy part assumed the old behaviour: it cleared ``ENABLE`` before any
beat and expected ``BUSY`` to stay set. It now clears ``ENABLE`` after
the step has taken transformer 0's beats, with ``sh_ready`` held low.

2. Check changes
================

The floorplan check holds the starting utilization over the L at 53%
within one percentage point, from both sides (it failed only above 58%
before). On R033's floorplan database it reads 53.60% and passes; with
the placed database given as the starting one (a netlist that fills the
L to 56.06%) it fails:

.. code-block:: text

   utilization over the L at the start of placement: 56.06 %
   FAIL utilization 56.06 % over the L, target 53.00 % within 1.00 %

The tree check now reads each corner's own extraction, scaled as
sign-off scales it (1.12 of nominal capacitance at slow, 0.88 at fast),
from the files that the final stage writes for its own timing. Before,
both corners read the nominal extraction. Section 6 gives both readings of R033's final database.

3. Global route
===============

On the same tree database (equal stage keys), R033x with the sizing-only
repair and R033 with buffering allowed:

=====================================  ===============  ===============
Figure                                 R033x            R033
=====================================  ===============  ===============
setup WNS before the repair            -0.333 ns        -0.333 ns
setup WNS after the repair             -0.182 ns        -0.062 ns
buffers inserted, cells resized        0, 138           57, 126
at the start of detailed routing:
setup WNS, TNS                         -0.184, -0.897   -0.086, -0.169
failing endpoints                      12               4
hold WNS, fast                         +0.046 ns        +0.046 ns
overflow                               0                0
global route stage                     14 minutes       14 minutes
=====================================  ===============  ===============

The new netlist starts the global route at -0.333 ns (R032: -0.635 ns):
the synthesis of the changed RTL maps the deep adders differently, and
the integrators' difference, R032's worst family at -0.488 ns, reads
-0.099 ns in R033x and +0.048 ns in R033 at the start of detailed
routing. Detailed routing starts at -0.086 ns on the flow's own estimate,
within 0.1 ns of zero. The worst path families at that point
(``grt_timing.txt``):

.. code-block:: text

   slack  levels ends  startpoint                                  endpoint
  -0.086      24    2  u_mag0.rdata[*]/Q                           g_limb[*].u_integrator.seg_new[*]/D
  -0.023      37    1  g_lane[*].u_lane.u_mult.stage2_upper_sum    g_lane[*].u_lane.u_mult.product[*]/D
  -0.003      33    1  g_lane[*].u_lane.u_mult.stage1_sum          g_lane[*].u_lane.u_mult.stage2_lower[*]/D
   0.033      33    1  u_rebuild.g_lane[*].u_mult.stage2_upper_sum u_rebuild.g_lane[*].result_q[*]/D

4. Routes and ECO rounds
========================

Extraction of ``5_2_route.odb`` (first ECO round, slow corner, func):

=====================================  ===============  ===============
Figure                                 R033x            R033
=====================================  ===============  ===============
setup WNS                              -0.290 ns        -0.191 ns
setup TNS                              -1.147 ns        -0.505 ns
failing endpoints                      13               7
hold WNS, fast                         +0.022 ns        +0.022 ns
=====================================  ===============  ===============

.. code-block:: text

   slack  levels ends  startpoint                        endpoint
  -0.191       8    1  u_output.push_beat[*]/Q           state_port_wdata[*]/D
  -0.107      11    1  u_sequencer.issue_phase[*]/Q      g_lane[*].u_lane.coef[*]/D
  -0.068      19    4  u_mag0.rdata[*]/Q                 g_limb[*].u_integrator.seg_new[*]/D
  -0.012       6    1  u_rebuild.g_lane[*].slot_q[*][*]/Q u_rebuild.g_lane[*].old_value[*]/D

The ECO rounds on the flow's own extraction (OpenRCX at 1.12 of nominal
capacitance, slow corner, func), before each round's repair and after it
on the repair's estimate:

=======  ==========================  =====================
Round    R033                        failing endpoints
=======  ==========================  =====================
1        -0.191 to +0.011 ns         7
2        -0.034 to +0.062 ns         1
3        -0.107 to +0.075 ns         5
final    +0.062 ns                   0
=======  ==========================  =====================

The rounds repeated exactly after the restart: the first attempt's
second round had read -0.034 ns before and +0.062 ns after its repair,
as the resumed run did. No round met RSZ-0074. The DRC ECO stage found a
cell under the listed M2.b marker (``u_rebuild.u_link_gate.u_cell_clone2``)
and routed its four nets again; sign-off reads no DRC marker (section 5).

Stage times (wall clock): synthesis to the tree 19 minutes, global route
14, detailed route 104 (beside R033x), the ECO stage 57 after the
restart, the third round 28, DRC ECO 12, final 3, views 6, sign-off
35 (release run of the same database beside it).

5. Sign-off
===========

``signoff run --release`` of R033's final database (the ``--record``
run beside it read the same failures and was stopped before its end):

.. code-block:: text

   SIGNOFF FAIL xfmr_engine (not signed off): 28 passed; failed: routing, lvs

   fail rules/Short/Metal4: 3: VDD and coef_port_wdata[53] at 779.040 1477.140 um,
     779.040 1478.287 um and 779.040 1478.310 um
   fail shorts: 1 shorts: VDD to coef_port_wdata[53] on Via4 at 779.040 1477.140 um

   setup_slack_func_slow_1p08V_125C_ns    0.061539
   hold_slack_func_fast_1p32V_m40C_ns     0.051043
   hold_slack_shift_fast_1p32V_m40C_ns    0.051048
   clock_skew_ns                          0.373
   port_skew_ns                           0.116
   clock_slew_ps                          73.14
   ir_drop_pct                            0.1158
   drc_violations                         0
   router_violations                      3
   power_mw                               59.60
   die_area_um2                           4,233,212.928
   logic_cells                            46,446

Every other group passed, gate-level simulation (22 of 22), DRC,
equivalence, IR drop, bench (15 of 15) and mutants (29 of 30) among
them. The short is a Metal4 wire and a Via4 of ``coef_port_wdata[53]``
within a Metal5 supply strap, which the router's own check did not
report. The DRC ECO stage now accepts a marker line that names a net
(commit 58fc9cf), and the short is listed in ``flow/drc_markers.txt``;
the rerun from the DRC ECO stage is recorded in section 8. The worst setup path families on the flow's final extraction
(``final_timing.txt``):

.. code-block:: text

   slack  levels  startpoint                            endpoint
   0.062      25  g_limb[*].u_integrator.flux[*]/Q      g_limb[*].u_integrator.seg_new[*]/D
   0.181      22  u_mag0.rdata[*]/Q                     g_limb[*].u_integrator.seg_new[*]/D
   0.200       8  u_rebuild.g_lane[*].slot_q[*][*]/Q    u_rebuild.g_lane[*].old_value[*]/D
   0.212      27  u_input.beat0[*]/Q                    g_limb[*].u_integrator.lower_sum[*]/D
   0.215       4  stall_top/Q                           g_lane[*].u_lane.u_mult.stage1_sum[*]/D

The deep adder families of R032 (33 to 39 levels) are not among the ten
worst families; the deepest listed path has 30 levels at +0.277 ns. The
picture of the final database is ``R033_final_picture.png``.

6. Own checks and documents
===========================

The tree check on the final database, each corner on its own
scaled extraction (``6_final_slow.spef`` at 1.12, ``6_final_fast.spef``
at 0.88 of nominal capacitance, no derate), against the same database
read with the nominal extraction as the check read it before:

.. code-block:: text

   slow corner                    pins      min     mean      max   spread  nominal spread
   clk_core registers             7861    2.401    2.590    2.774    0.373  0.365
   clk_core port registers         474    2.488    2.638    2.706    0.218  0.211
   SRAM clock pins                   8    1.393    1.516    1.624    0.231  0.224
   clk_fabric registers            174    2.578    2.647    2.714    0.136  0.130

   fast corner
   clk_core registers             7861    0.985    1.065    1.143    0.158  0.167
   SRAM clock pins                   8    0.567    0.615    0.665    0.098  0.101
   clk_fabric registers            174    1.055    1.086    1.117    0.063  0.065

   port registers from their clock's mean, slow: clk_core +0.116 ns
   (u_input.beat0[18]), clk_fabric -0.069 ns (u_axi_regs.s_axi_rdata[0])

The scaled extraction puts the slow corner's registers 0.09 ns later and
widens the spread by 8 ps; the spread stays under 0.40 ns.

CI from a clean clone of commit 700ee55 with an empty HOME (``.ci/run``,
beside R033's ECO stage): 7 passed, 0 failed; its bench passed 15 of 15
items with ``ctrl_sampling``, and its mutant draw left the four known
survivors (21, 99, 100, 109).

The interface specification (commits bb615e2 and 417164c) now states:
transformers beyond ``N`` keep their words and read the memory of the
step when served again; an access offered after a fabric reset is
accepted within 5 ``clk_fabric`` cycles; a power-up sets
``STATUS.CORE_RESET`` and a fabric reset alone keeps it; ``BUSY`` while
waiting for a first beat and under a stall; ``WIN_CMD`` values and
reads; the end of an access; zero data on a refused read; ``ACTIVE_BANK``
and ``SEG[t]`` written again after a core reset; ``WIN_DATA`` after a
fabric reset; writes cut off by a fabric reset; the rebuild and boundary
against held history beats; and when a step's register changes take
effect. The plan's tree section gives the builder's 400 µm spacing and
the tree stage's steps around it.

7. What stays open
==================

- The router's own check passed the short between a signal and a
  supply strap that sign-off found; the DRC ECO stage routes the net
  again from a listed marker, and the router's cause is not known.
- While a stall holds the engine after a boundary, a cleared ``ENABLE``
  takes effect when the stall clears. The bench test ``ctrl_stall``
  (commit b0370f7) covers it for a step without a rebuild; after a
  rebuild the boundary itself waits for the held beat, which the
  specification now states and no bench test checks.
- The run was stopped once and resumed, and its checkout moved from
  884425d to 700ee55 before sign-off; the stage keys show that no layout
  input changed, but it is not one uninterrupted run of one commit.
- The DRC ECO stage still routes again the nets under R030's listed
  marker, which on R033's database lies on a clock-gate clone.
- R033x was stopped before its sign-off, so the sizing-only repair has
  no sign-off figures on this RTL.

8. DRC ECO rerun
================

The DRC ECO stage, final stage, views and ``make signoff`` were started
again in the same folder at commit 58fc9cf, whose stage keys differ from
884425d's from the DRC ECO stage on. The stage took out the wires of the
four nets under R030's marker and of ``coef_port_wdata[53]``, and the
router ended with no violation. Its ``signoff run --record``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 1 pins over; worst
       u_coef_b0.u_macro/A_DIN[53] 0.6111 ns (at most 0.5952)
     fail slew/shift/slow_1p08V_125C: the same pin
   PASS  routing      (the short is gone)
   PASS  lvs

Setup and hold passed again (slack 36 of 36), and so did bench, power,
clocks and equivalence; the groups still running when the failure was
read (DRC, gate-level simulation, mutants, IR drop and the record group)
were not waited for. The new route of ``coef_port_wdata[53]`` is longer,
and its driver, a ``sg13g2_sdfrbpq_1`` scan flop that also drives the
next scan flop and a buffer, reached the SRAM's data pin 16 ps over the
slew limit.

Commit 0346842 sizes the driver of each net named in a marker one step up
in the DRC ECO stage and legalizes it alone. The right-hand neighbour of
``coef_port_wdata[53]$_DFF_P_`` is a buffer, so the ``sg13g2_sdfrbpq_2``
moved one site to the left into fill, and the incremental global route
gave new guides to its six nets, its clock leaf net among them. The stage
took 11 minutes and the router ended with no violation:

.. code-block:: text

   drc_eco: driver coef_port_wdata\[53\]$_DFF_P_ of coef_port_wdata\[53\], sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   drc_eco: coef_port_wdata\[53\]$_DFF_P_ at 955200 1481760 MX
   drc_eco: 10 nets, 4 wires taken out
   [INFO DRT-0199]   Number of violations = 0.

The final stage, views and ``make signoff`` then ran again in the same
folder at commit 0346842. Its ``signoff run --record`` reads SIGNOFF PASS
(29 passed). ``signoff run --release`` of the same database at commit
f97b6c3, whose bench adds the ``ctrl_stall`` test (16 bench items, 24
gate-level items), reads SIGNOFF PASS (30 passed):

=====================================  ===============  ===============
Figure                                 58fc9cf rerun    0346842 rerun
=====================================  ===============  ===============
routing, LVS                           pass             pass
worst slew, limit 0.5952 ns            0.611 ns (1)     0.554 ns (2)
setup WNS, slow, func                  +0.062 ns        +0.062 ns
hold WNS, fast                         +0.051 ns        +0.051 ns
DRC violations                         not run          0
gate-level simulation                  not run          24 of 24
mutants                                not run          29 of 30
verdict                                FAIL             PASS
=====================================  ===============  ===============

(1) ``u_coef_b0`` ``A_DIN[53]``. (2) ``u_coef_b1`` ``A_DIN[22]``, slow
corner, func. The remaining figures equal those of the first release run
in section 5 (clock skew 0.373 ns, port skew 0.116 ns, IR drop 0.116%, 59.60 mW,
46,446 cells). The layout of this rerun comes from the resumed run of
section 1, so R034 builds commit 0346842 again in one uninterrupted
``make signoff`` from a clean clone.
