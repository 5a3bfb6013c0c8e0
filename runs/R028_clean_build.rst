..
   ==========================================================================
   R028_clean_build.rst : clean build of commit 3bbda43
   ==========================================================================

==================================
R028 Clean build of commit 3bbda43
==================================

R028 is ``make signoff`` from a fresh clone with ``build/`` linked to an
empty folder, at the Makefile's 8 threads. The clone was made at commit
5e99685 and ran ``make signoff`` up to the stamp of detailed routing,
where it was stopped; it was then moved to commit 3bbda43, whose only
changes are in ``flow/settings_eco.tcl`` and ``flow/scripts/eco.tcl``,
and ran ``make signoff`` again. The stage keys hash the stage inputs, so
the stages up to detailed routing are the ones that a clean build of
3bbda43 runs, and the second ``make signoff`` kept them and ran the ECO
stage and all after it. The RTL is that of commit 1be630b.

1. Stages
=========

==============================  ==========  =====================================
Stage                           Minutes     Result
==============================  ==========  =====================================
Synthesis to placement          7           as R026
Tree and its repair             9           clk_core 2.436 to 2.713 ns on
                                            placement estimates
Global route and repair         12          no overflow, setup -0.863 ns,
                                            hold +0.046 ns
Detailed route, antennas        96          25,571 violations after the first
                                            iteration, none after the tenth;
                                            two antenna rounds, none after
ECO round 1                     36          -0.365 ns, repaired -0.058 ns
ECO round 2                     16          -0.059 ns, repaired -0.007 ns on
                                            register paths
ECO round 3                     21          -0.003 ns on register paths,
                                            repaired +0.072 ns
Final                           4           setup +0.095 ns, hold +0.051 ns
==============================  ==========  =====================================

Global-route usage per layer: Metal2 42.9%, Metal3 51.0%, Metal4 17.3%,
Metal5 19.8%, no overflow on any layer. Up to the second ECO round the
figures are R027's, and the third round and the final stage gave trial
L's figure for figure (R027 record, section 3): the final stage's report
is byte for byte trial L's. Every ECO round passed the stage's new
checks (no signal net without a guide after the global route or without
a wire after routing). Routing violations per iteration:

.. code-block:: text

   detailed route  25571 10787 9669 536 96 28 22 20 20 0; antennas 1767 217 193 0; 48 3 3 0
   ECO round 1     3119 403 318 2 0; antennas 509 47 31 4 4 0; 8 5 3 0
   ECO round 2     323 39 30 2 2 0
   ECO round 3     607 40 51 0; antennas 91 17 18 0

The final stage's report, on the flow's extraction at sign-off's
capacitance factors:

.. code-block:: text

   setup WNS, slow               0.095 ns
   setup TNS, slow               0.000 ns
   hold WNS, fast                0.051 ns
   slack    arrival  levels ends    startpoint                                   endpoint
      0.095    9.120     33      1  u_rebuild.g_lane[*].u_mult.stage2_upper_carry[*]$_SDFF_PN0_/Q u_rebuild.g_lane[*].result_q[*]$_DFF_P_/D
      0.131    8.946     36      1  g_limb[*].u_integrator.offset_new[*]$_DFF_P_/Q g_limb[*].u_integrator.difference[*]$_DFF_P_/D
      0.180    8.872     23      1  u_mag0.rdata[*]$_DFFE_PP_/Q                  g_limb[*].u_integrator.seg_new[*]$_DFFE_PP_/D
      0.201    8.847     13      1  u_mag1.rdata[*]$_DFFE_PP_/Q                  g_limb[*].u_integrator.seg_new[*]$_DFFE_PP_/D
      0.205    8.807      7      1  u_sequencer.issue_phase[*]$_DFF_PN0_/Q       g_lane[*].u_lane.voltage[*]$_DFF_P_/D

The final database, drawn by ``make picture`` (cells coloured by
placement density, the SRAMs in dark red, rulers over each edge's pins):

.. image:: R028_final_picture.png

2. Sign-off
===========

The full ``signoff run signoff/xfmr_engine.toml --record`` of ``make
signoff`` (every group, ``func`` and ``shift``, slow, typical and fast)
started at about 16:58 UTC; DRC ended last, after 4,595 s with no
marker. It read **SIGNOFF PASS**:

.. code-block:: text

   SIGNOFF PASS xfmr_engine: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

   setup_slack_func_slow_1p08V_125C_ns    0.094897   (flow's final: 0.095)
   hold_slack_func_fast_1p32V_m40C_ns     0.043285
   hold_slack_shift_fast_1p32V_m40C_ns    0.043285
   clock_skew_ns                          0.635
   port_skew_ns                           0.134
   clock_slew_ps                          84.61
   ir_drop_pct                            0.1205   (1.446 mV)
   drc_violations                         0
   power_mw                               59.94
   die_area_um2                           4,233,212.928
   logic_cells                            46,427
   mutants_percent                        96.7     (control logic: 85.0)
   lines_percent, branches_percent        99.8, 99.8

Routing, LVS and parasitics, which failed in R026 on the open net, and
setup, which failed in R027, passed. ``runs/signoff.csv`` is this run's
record (setup +0.094897 ns, hold +0.043285 ns, 59.94 mW, 34,366 timed
endpoints). The flow's final report and sign-off agree on setup to the
picosecond; on hold the flow read +0.051 ns and sign-off +0.043 ns.

Sign-off's notes, as it wrote them: slow and fast extraction at 1.12
and 0.88 of the kit's nominal capacitance; equivalence with
``scan_en`` and ``test_mode`` at 0; LVS with the SRAMs as black boxes;
static IR drop with ideal supplies at the committed feed points; four
mutant survivors (21, 99, 100 and 109, the same as R024's; see the
README's "Mutants").

**Release run.** ``signoff run signoff/xfmr_engine.toml --release`` on the
same database, in the same clone with R028's ``runs/signoff.csv``,
read SIGNOFF PASS: 30 groups passed, with record comparing its 18
figures to ``runs/signoff.csv`` (18 of 18 passed), and frozen, rebuilt,
levels and faults not applicable.

.. code-block:: text

   SIGNOFF PASS xfmr_engine: 30 passed; not applicable: frozen, rebuilt,
     levels, faults

3. Own checks
=============

``make signoff``'s own parts:

.. code-block:: text

   PASS signoff
   PASS xstate
   PASS scan
   PASS floorplan
   PASS routes
   FAIL tree
   PASS abstract
   PASS views
   PASS power-sources
   8 passed, 1 failed

``check_routes.tcl`` on the final database: 67,761 signal nets of two or
more pins, none without a wire. The tree check fails at the slow corner,
with the same figures as on trial L's final database (R027 record,
section 2):

============  ======  ========================  =========================
Clock         Corner  Registers min/mean/max    Spread (limit 0.40 ns)
============  ======  ========================  =========================
clk_core      slow    2.473 / 2.633 / 3.053     0.580
clk_core      fast    1.080 / 1.154 / 1.484     0.404
clk_fabric    slow    2.541 / 2.609 / 2.682     0.141
============  ======  ========================  =========================

Port registers lie within 0.131 ns (clk_core) and 0.073 ns (clk_fabric)
of their clock's mean at the slow corner, against sign-off's 0.5 ns. The
latest clk_core registers are the four behind round 1's leaf buffers on
``clknet_6_56__leaf_clk_core_regs`` (R027 record, sections 2 and 4);
without them the latest register arrives at 2.848 ns. The spread target
is therefore not met on this database; sign-off's own clock checks
passed (skew 0.635 ns).
