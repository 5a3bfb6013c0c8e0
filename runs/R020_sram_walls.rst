..
   ==========================================================================
   R020_sram_walls.rst : nets round the SRAM columns, and the corridors
   ==========================================================================

=================================================
R020 Nets round the SRAM columns, and corridors
=================================================

R020 is ``make signoff`` at commit 1be630b, from an empty build folder at
eight threads. It carries the write-data change of d91d479, moves the port
logic of every SRAM pair into its channel after global placement, and puts
repeaters every 1,000 µm instead of 400. It was stopped at the start of
global routing, because a trial of the same flow on R019's netlist had
already shown that the port-logic move doubled the overflow. The record
gives the cause of the gap between placement estimates and global routes
that R019 showed, the trials that were judged at global route, and the
change that was kept (commit f6044f0). Every trial ran at four threads from
a database of R019 or R020.

1. Cause
========

On R019's tree database, global routing with 30 congestion iterations left
400 overflows. Of the 522 congestion markers, 450 lay in GCells of no
vertical capacity over ``u_mag1``: about 30 nets ran straight across the
macro, where no vertical track exists. Setup on the routed estimate read
-4.445 ns before any repair, against -0.421 ns on placement estimates, and
hold -0.965 ns. The worst path is a read of ``u_mag1`` whose NAND gate sits
in the pair's channel and whose next gate sits behind the macro, 160 µm
away across it:

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time    Description
                          2.084   2.084  clock network delay (propagated)
      1   0.009  0.073   5.504   7.588 ^ u_mag1.u_macro/A_DOUT[28]
      1   0.684  6.393   3.614  11.202 v _156154_/Y (sg13g2_nand2_1)    at (334, 605)
      1   0.009  0.926   2.936  14.138 ^ _156155_/Y (sg13g2_o21ai_1)    at (385, 767)
                                 -4.445   slack (VIOLATED)

A flat SRAM blocks Metal1 to Metal4, so only the horizontal Metal5 crosses
it, and the SRAM columns stood flush with the die edges, so that each
channel opened at one end only. A net between a channel and a cell just
behind the far SRAM of the pair must go round the whole column, while the
placer counts a short hop. ``make report-crossings`` counts the nets whose
pins lie on both sides of an SRAM and within its width:

.. code-block:: text

   R019 placement      u_mag1 266  u_coef_b1 123  u_mag0 62  u_state1 54  u_coef_b0 52  total 557

Half of their pins are repair buffers, which the resizer places on the
straight line across the macro and legalization puts on either side.

2. Trials
=========

The trials are listed below with the crossing nets after detailed
placement, setup and hold after the tree, and the global route before any
repair.

=====  ==============================================  ========  ===========  ========  ===========  ===========
Trial  Change                                          Crossing  Tree setup   Overflow  Route setup  Route hold
=====  ==============================================  ========  ===========  ========  ===========  ===========
R019   none (repeaters every 400 µm)                   557       -0.421 ns    400       -4.445 ns    -0.965 ns
J      repeaters every 1,000 µm, R019's placement      448       n/a          n/a       n/a          n/a
L      global placement keeps no resizer changes       n/a       n/a          n/a       n/a          n/a
M      J and port logic moved into the channels        468       +0.201 ns    982       -7.940 ns    -1.306 ns
N      M on R020's netlist, corridors and shadows      468       -0.087 ns    367       -2.089 ns    -0.607 ns
O      N without the port-logic move                   513       -0.081 ns    149       -1.078 ns    -0.527 ns
P      M on R020's netlist with corridors only         705       -0.217 ns    50        -3.822 ns    -0.745 ns
=====  ==============================================  ========  ===========  ========  ===========  ===========

Repeaters every 1,000 µm (J) took the placement repair from 4,800 buffers
to 1,903 and placed setup from -1.091 to -0.536 ns; the resizer puts the
repeater distance of least delay at 1,388 µm. Global placement without its
resizer changes (L) read -6.952 ns after detailed placement and was
dropped. Moving the port logic into the channels (M) kept every read path
inside its channel but put the read registers across the macro from their
loads, and the overflow more than doubled.

The corridor puts each SRAM column 80 µm off its die edge, so that every
channel opens at both ends and north-south wires pass beside the column.
The shadow keeps cells out of the 100 µm behind ``u_mag1``, ``u_coef_b0``
and ``u_coef_b1``, whose backs face the logic. Corridors alone (P) left the
fewest overflows, but the placer then put still more cells right behind
``u_mag1`` (408 crossing nets), and setup was worst. Corridors with shadows
and without the port-logic move (O) gave the best routed estimate, and are
kept in commit f6044f0. The density picture of trial O shows the corridors
at the left and right edges and the empty strips behind the three SRAMs:

.. image:: R020_corridor_place_density.png

On trial O's global route, 112 of 128 congestion markers are still over
``u_mag1``, about eight nets. The worst paths before repair run from
``coef_side`` to the rebuild unit's stored words (-1.078 ns) and from the
input ``sm_ready`` into the coefficient memories' enable and write port
registers (-0.985 ns), 1.1 to 1.3 mm from the matrix pins.

3. R020 up to the tree
======================

Synthesis gave 46,432 logic cells. The density picture after placement
shows the SRAM columns flush with the die edges:

.. image:: R020_flush_place_density.png

The stages up to the tree read as listed below.

=====================  ==========  ==========
Figure                 Placed      After tree
=====================  ==========  ==========
Setup WNS, slow        -1.191 ns   -0.155 ns
Setup TNS, slow        -51.62 ns   -3.238 ns
Setup violators        120         47
Hold WNS, fast         -0.245 ns   -0.028 ns
Crossing nets          515         n/a
=====================  ==========  ==========

The path from ``sm_ready`` into ``u_coef_wdata_gate`` is gone; the input
now leads into the ``mem_enable`` port registers at +0.217 ns after the
tree. The enable of ``u_rebuild.u_link_gate`` is not among the ten worst
path families after the tree, which all lie at +0.234 ns or below, so its
slack is above that. The clk_core registers arrive from 2.975 to 3.254 ns
at the slow corner (spread 0.279 ns).

4. Not checked
==============

R020 did not route. The global-route repair of trial O was still running
when this record was written, and no trial reached detailed routing.
