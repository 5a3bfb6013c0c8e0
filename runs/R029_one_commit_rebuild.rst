..
   ==========================================================================
   R029_one_commit_rebuild.rst : one uninterrupted clean build of 6cf178b
   ==========================================================================

=====================================================
R029 One uninterrupted clean build of commit 6cf178b
=====================================================

R029 is ``make signoff`` from a fresh clone of commit 6cf178b with
``build/`` linked to an empty folder, at the Makefile's 8 threads, run
once from synthesis to the last own check without a stop. Commit 6cf178b
has the flow of 3bbda43 (R028), so R029 answers whether R028, which was
built in two steps from two commits, is what one ``make signoff`` at one
commit gives. It is: every figure of sign-off equals R028's, and
``runs/signoff.csv`` written by R029's ``signoff run --record`` is byte
for byte the committed one (R028's).

1. Stages
=========

R029 ran on a new machine of the same kind (15 cores), beside trials at
4 threads for part of the time; the times are wall clock.

==============================  ==========  =====================================
Stage                           Minutes     Result
==============================  ==========  =====================================
Synthesis to placement          4           as R028
Tree and its repair             6           as R028
Global route and repair         7           no overflow, setup -0.863 ns,
                                            hold +0.046 ns (R028's figures)
Detailed route, antennas        48          as R028
ECO rounds 1 to 3               46          setup +0.072 ns after round 3
Final                           2           setup +0.095 ns, hold +0.051 ns
Sign-off (``--record``)         42          SIGNOFF PASS, 29 passed
Own parts                       4           8 passed, tree failed
==============================  ==========  =====================================

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS xfmr_engine: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

   setup_slack_func_slow_1p08V_125C_ns    0.094897
   hold_slack_func_fast_1p32V_m40C_ns     0.043285
   hold_slack_shift_fast_1p32V_m40C_ns    0.043285
   clock_skew_ns                          0.635
   port_skew_ns                           0.134
   clock_slew_ps                          84.61
   ir_drop_pct                            0.1205
   drc_violations                         0
   power_mw                               59.94
   die_area_um2                           4,233,212.928
   logic_cells                            46,427

``diff`` of the clone's ``runs/signoff.csv`` after the run against the
committed file printed nothing. The final database is therefore R028's,
and R028's picture (``R028_final_picture.png``) shows it; no new picture
was drawn.

3. Own checks
=============

The own parts: signoff, xstate, scan, floorplan, routes (67,761 signal
nets, none without a wire), abstract, views and power-sources passed;
the tree check failed as on R028:

.. code-block:: text

   slow corner                    pins      min     mean      max   spread
   clk_core registers             7861    2.473    2.633    3.053    0.580
   clk_core port registers         476    2.512    2.689    2.764    0.252
   SRAM clock pins                   8    1.347    1.484    1.616    0.269
   clk_fabric registers            174    2.541    2.609    2.682    0.141

   fast corner
   clk_core registers             7861    1.080    1.154    1.484    0.404

4. Estimates against the routes
===============================

R029's databases were kept for one more question of the closure plan:
how the flow's estimates before routing compare with the extraction of
the routed database, before any ECO round. The project's
``endpoint_slack.tcl`` (slow corner, func mode, every endpoint) ran on
the global-route database with the global-route estimate and with the
placement estimate, and on the routed database (``5_2_route.odb``) with
the extraction of the first ECO round (``eco/slow.spef``), and
``flow/slack_correlation.py`` compared the 20 worst routed endpoints
(2 threads each):

==================================  =============  ==========  ==========
Figure                              Global-route   Placement   Routed,
                                    estimate       estimate    extracted
==================================  =============  ==========  ==========
setup WNS                           -0.863 ns      -0.369 ns   -0.589 ns
failing endpoints                   46             20          30
routed minus estimate, 20 worst     -0.788 ns      -0.769 ns   n/a
routed endpoints
routed minus estimate, 20 worst     +0.686 ns      +0.209 ns   n/a
estimated endpoints
==================================  =============  ==========  ==========

The two kinds of error point in opposite directions. The worst endpoints
on both estimates are the integrator differences (36 to 39 levels):
``g_limb[1].u_integrator.difference[29]`` reads -0.863 ns on the
global-route estimate, -0.329 ns on the placement estimate and -0.013 ns
routed, so both estimates are pessimistic on deep logic of short nets.
The worst routed endpoints are others, which both estimates pass with
0.3 to 1.7 ns to spare:

.. code-block:: text

   endpoint                                       global rt.  placement  routed
   u_core_regs.creg_win_rdata[34]$_DFF_P_/D           0.445      1.095   -0.589
   g_lane[2].u_lane.voltage[29]$_DFF_P_/D             0.879      0.604   -0.366
   u_core_regs.creg_win_rdata[11]$_DFF_P_/D           0.369      0.936   -0.312
   g_lane[3].u_lane.voltage[29]$_DFF_P_/D             0.924      0.652   -0.305
   g_limb[2].u_integrator.seg_new[1]$_DFFE_PP_/D     -0.020      0.387   -0.295
   u_rebuild.g_row[3].g_column[2].stored[5]$_DFF_P_/D 1.185      0.668   -0.187

On the routes, ``creg_win_rdata[34]`` loses its time in two cells: a
``nor2_1`` driving 0.137 pF (1.47 ns, 1.74 ns of slew) and a ``nand3_1``
at (900, 622) µm driving 0.213 pF (2.32 ns, 2.87 ns of slew) to a load at
(899, 985) µm. That net, ``_046612_``, is a straight hop of 363 µm on
both estimates, but an SRAM lies between its pins, and the router took
it out to x 1175 µm and back (about 930 µm of wire on Metal2 to Metal5).
``make report-crossings`` on the routed database counts 508 signal nets
with pins on both sides of an SRAM (192 of them across ``u_mag1``, 88
across ``u_mag0``). This is the cause that the closure plan names as
"nets detoured around the SRAM channels": the estimates count the hop,
the routes go round the SRAM's end, and no repair before routing sizes
such a path for it. Section 6 of the R030 record has a trial that puts
those loads behind repeaters in the gaps.
