..
   ==========================================================================
   R024_clean_build_release.rst : clean build, sign-off and release run
   ==========================================================================

==============================================
R024 Clean build of commit 711dbeb and release
==============================================

R024 is ``make signoff`` at commit 711dbeb in a fresh checkout, with an
empty build folder on a new machine, at the Makefile's 8 threads. Its
stage inputs equal those of R023 (commit c8f6100), whose build had
continued R022's folder from the ECO stage. R024 ran every stage, the
three ECO rounds included, in one invocation of ``make`` and without any
step by hand. The release run (``signoff run --release``) followed on the
same database.

1. Stages
=========

Each stage's time is read from the dates of its logs. Every figure that
the flow reports equals R022's up to the second ECO round and R023's
after it.

==============================  ==========  =================================
Stage                           Minutes     Result
==============================  ==========  =================================
Synthesis to placement          3           53.68% over the L at the start
Tree and its repair             4           setup -0.077 ns, hold +0.044 ns
Global route and repair         6           no overflow, setup -0.785 ns
Detailed route and antennas     32          0 violations, 0 antenna nets
ECO rounds 1 to 3               30          +0.092 ns setup, +0.048 ns hold
Final stage and GDS             1
Views and sign-off              34          SIGNOFF PASS, 29 groups
Own checks                      3           7 passed, 1 failed (tree)
==============================  ==========  =================================

The flow's final report (``final_timing.txt``) reads:

.. code-block:: text

   setup WNS, slow               0.092 ns
   setup TNS, slow               0.000 ns
   hold WNS, fast                0.048 ns
   slack    arrival  levels ends    startpoint                    endpoint
      0.092    9.153     23      1  u_mag0.rdata[*]$_DFFE_PP_/Q   g_limb[*].u_integrator.seg_new[*]$_DFFE_PP_/D

2. Sign-off
===========

The full ``signoff run --record`` read SIGNOFF PASS with 29 groups passed
and frozen, rebuilt, levels, faults and record not applicable.
``runs/signoff.csv`` was written again and is unchanged from R023's. The
worst slack per mode and corner is listed below.

==========  ==============  ===========  ===========
Mode        Corner          Setup (ns)   Hold (ns)
==========  ==============  ===========  ===========
func        slow            +0.092       +0.070
func        typical         +1.790       +0.080
func        fast            +2.391       +0.048
shift       slow            +3.478       +0.070
shift       typical         +4.848       +0.080
shift       fast            +5.582       +0.048
==========  ==============  ===========  ===========

The other figures of that run:

=====================================  =====================================
Check                                  Result
=====================================  =====================================
DRC                                    0 violations of 862 rules, 31 minutes
LVS                                    clean, 170,723 instances
Antennas, routing                      0 nets, 0 opens, 0 shorts
Static IR drop                         0.132% VDD, 0.137% VSS (3% limit)
Port registers from the mean, slow     0.149 ns clk_core, 0.031 ns clk_fabric
Clock slew                             141 ps worst
Power, workload, typical               57.8 mW (clock 23.2 mW)
Die area                               4,233,213 µm² (goal 4,250,000)
Bench, gate-level simulation           10 tests on RTL, synthesis and final
=====================================  =====================================

DRC read the kit's SRAMs as black boxes and did not check density. LVS
did not look inside the SRAMs either.

3. Release run
==============

``signoff run signoff/xfmr_engine.toml --release`` on the same database
read SIGNOFF PASS: 30 groups passed, with record now comparing its 18
figures to ``runs/signoff.csv``, and frozen, rebuilt, levels and faults
not applicable. Its figures equal the sign-off run's.

4. Own checks
=============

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

The tree check fails at the slow corner as in R023. Its figures on the
final database (6_final.spef, nominal extraction, no derate) follow.

============  ======  ========================  =========================
Clock         Corner  Registers min/mean/max    Spread (limit 0.40 ns)
============  ======  ========================  =========================
clk_core      slow    2.502 / 2.718 / 3.526     1.023
clk_core      fast    1.082 / 1.232 / 1.679     0.597
clk_fabric    slow    2.802 / 2.825 / 2.853     0.051
clk_fabric    fast    1.204 / 1.213 / 1.226     0.022
============  ======  ========================  =========================

The SRAM clock pins arrive at 1.584 to 1.780 ns (slow) and 0.717 to
0.788 ns (fast). The latest registers are the output stage's behind
``u_output.u_low_gate`` (3.526 ns), whose registers lie on both sides of
``u_mag1``, and those behind the ECO rounds' stacked leaf buffers.

5. Exit criteria
================

=============================================  ================================
Criterion                                      Shown by
=============================================  ================================
100 steps of 16 transformers under inrush,     bench ``test=workload`` on the
a segment change in every step                 RTL and gate-level simulation on
                                               the synthesized and final
                                               netlists, passed (R024 sign-off)
History latency and rebuild bounds against     22 of 23 cycles and 115 of 150
the model                                      cycles, step 279 of 355 (goals)
Abstract fits the notch, pins in order         ``make check-abstract`` passed:
                                               217 link pins on the notch's
                                               inner edges in the written
                                               order, 128 on the top edge
=============================================  ================================

6. Not checked
==============

Density, the SRAMs' insides and the chip-level antenna rule across the
block's edge were not checked. No silicon figure exists. The tree
spread stays open (section 4).

7. Tree trials on R024's placement
==================================

Three trials of the tree stage started from R024's placed database and
ran the tree, its repair and global routing with repair at 4 threads. The
figures are on the global-route estimate after repair, so they do not
compare directly with trial U5 of R022, whose figures were before repair.

=====  ======================================  ===========  ==========  ========================
Trial  Change                                  Setup (ns)   Hold (ns)   clk_core slow, spread
=====  ======================================  ===========  ==========  ========================
base   none                                    -0.785       +0.036      2.501 .. 3.117, 0.615
T1     335 leaf buffers moved to their         -0.862       +0.005      2.477 .. 3.112, 0.635
       registers (U5 again)
T2     T1, and 45 drivers of clock nets over   -0.859       +0.019      2.585 .. 3.108, 0.523
       300 µm upsized to the root buffer
T3     the upsizing of T2 alone                -0.740       +0.016      2.585 .. 3.180, 0.595
=====  ======================================  ===========  ==========  ========================

None reached 0.40 ns, and none went into the flow. T2 raised the mean
insertion by 0.066 ns and moved the ``u_coef_a0`` tap to 1.883 ns. The
traces show why the leaf move alone fails: some leaf nets hold registers
about 940 µm apart, and the moved buffer then lands midway (the output
stage's ``low_clk`` leaf at (949, 1003) µm drives registers at 442 and
1381 µm), as the ECO rounds' stacked buffers do. The output stage's
gates stand below ``u_mag1`` with their registers above it and beyond its
end, and their branch buffers (``sg13g2_buf_8`` with spread loads) take
0.32 to 0.41 ns, so those registers sit 1.1 to 1.2 ns behind their gate
against about 0.5 ns elsewhere. The next trial splits leaf nets whose
registers span more than twice the leaf reach, gives the output stage's
gates a branch buffer on each side of ``u_mag1``, and upsizes only those
branch buffers. None of these trials was routed in detail.
