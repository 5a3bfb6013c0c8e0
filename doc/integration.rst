..
   ==========================================================================
   integration.rst : notes for placing the block in the chip
   ==========================================================================

==================================
xfmr_engine integration notes
==================================

1. Outline and pins
===================

The block is an L: a bounding rectangle of 1.4:1 whose lower-right quarter
is left free for the solver's factorization block. The outline is fixed:
a bounding die of 2434.56 x 1738.80 um (4.23 mm²) with a notch of 1213.44 x
865.62 um, as ``core_notch`` in ``flow/settings.tcl`` sets it. The solver links sit on the two inner edges of the notch, in the
order of ``flow/pin_order.txt``, which is the solver's pin order. The
pin-order view (section 8) gives the placed position of every pin.

The link pins are placed as listed below.

=================  =======================  =======  =================================
Link               Edge                     Layer    Order
=================  =======================  =======  =================================
Voltages in        notch, vertical edge     Metal3   downwards from the inner corner
History out        notch, horizontal edge   Metal4   eastwards from the inner corner
Matrices out       notch, horizontal edge   Metal4   after the history pins
Register access,   top edge, centre         Metal4   as listed in the pin order file
clocks, resets,
test
=================  =======================  =======  =================================

Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1
straps. TopMetal2 is left to the chip.

2. Clocks
=========

``clk_fabric`` must be ``clk_core`` divided by two, with rising edges that
coincide at the block's pins. The block times paths between the two clocks
as synchronous paths of one core period, with 0.10 ns of uncertainty added
for the skew between the two pins. The chip must therefore deliver the two
clocks to the block's pins within 0.10 ns of each other at every corner,
and check that limit in its own timing.

The block's clock trees are built so that both clock pins see the same
insertion delay at the crossing registers. The insertion delays of the
final database of run R034 are listed below. They are taken by
``make check-tree`` from each corner's own extraction, at 1.12 of nominal
capacitance at the slow corner and 0.88 at the fast one, as sign-off
extracts, with no derate. The chip's tree must be balanced against the
figures of the final views.

============  ==============================  ==============================
Clock         Registers, slow corner (ns)     Registers, fast corner (ns)
============  ==============================  ==============================
clk_core      2.401 to 2.774, mean 2.590      0.985 to 1.143, mean 1.065
clk_fabric    2.578 to 2.714, mean 2.647      1.055 to 1.117, mean 1.086
============  ==============================  ==============================

The SRAM clock pins are tapped ahead of the registers' mean, at 1.393 to
1.624 ns at the slow corner and 0.567 to 0.665 ns at the fast corner, so
that the SRAM outputs arrive early in the cycle and their inputs keep hold.

3. Port budgets
===============

Each port's budget is the external delay that the block allows on its
side, counted from the clock arrival at a reference register near the mean
arrival of the port's clock tree. The chip's own path to or from the
neighbour must fit in the rest of the cycle. Sign-off assumes an
``sg13g2_buf_4`` driving every input and 10 fF on every output.

=====================  ==============  ==========  ==========  ==========
Ports                  Clock           Mode        Input (ns)  Output (ns)
=====================  ==============  ==========  ==========  ==========
``sv_*``, ``sh_*``,    ``clk_core``    functional  2.8         2.8
``sm_*``
``s_axi_*``            ``clk_fabric``  functional  7.0         7.0
``scan_*``             own chain       functional  3.5         3.5
``scan_*``             own chain       shift       10.0        10.0
=====================  ==============  ==========  ==========  ==========

The solver links abut the factorization block, whose registers must be
clocked within the same 0.10 ns as the block's own clock pins.

4. Resets
=========

Each reset is asynchronous at the pin and synchronized inside the block for
both assertion and release. It needs its clock running. The chip must hold
each reset pin low for at least two periods of that pin's own clock, which
is 14.1 ns on ``rst_core_n`` and 28.2 ns on ``rst_fabric_n``, because a
shorter pulse can pass between the synchronizer's samples and be ignored.
The two resets can be asserted and released in any order. The register
ports stay closed from the first synchronizer sample of a core reset until
the logic has left reset.

5. Scan
=======

The block has eight scan chains, stitched in placement order in the
layout. In shift mode (``test_mode`` 1, ``scan_en`` 1) both clock pins run
at 20 MHz, the logic resets are held inactive and the SRAM enables are
held low. In functional mode both pins must be held low.

=====  ==============  ==============  ======================================
Chain  Clock           Flops           Ports
=====  ==============  ==============  ======================================
0-6    ``clk_core``    1,123 each      ``scan_in[0:6]``, ``scan_out[0:6]``
7      ``clk_fabric``  174             ``scan_in[7]``, ``scan_out[7]``
=====  ==============  ==============  ======================================

The SRAMs are not in the chains.

6. SRAMs
========

The block holds eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros. Their
BIST ports are tied inactive inside the block (``A_BIST_EN``, ``A_BIST_MEN``,
``A_BIST_WEN`` and ``A_BIST_REN`` low, the BIST clock, address and data
low), so no memory test reaches the chip's pins. The chip can test the
coefficient memories through the register window of the AXI4-Lite port.
``A_DLY`` is tied high, as the macro's datasheet asks, and the bit mask
``A_BM`` is tied to all ones.

7. Power and fill
=================

The block's supply pins are its TopMetal1 straps, 2.2 µm wide at a
75.6 µm pitch per net, with ``VDD`` and ``VSS`` alternating. The block is
fed where the chip's TopMetal2 straps cross them. The static IR-drop
analysis assumes chip TopMetal2 straps at a 100 µm pitch and uses only
those crossings as sources (432 on ``VDD`` and 416 on ``VSS``,
``signoff/xfmr_engine.power.toml``). On that grid run R034 read a static
drop of 0.116% at its worst rail, against the block's share of 3% per
rail. The chip's own drop comes on top.

At the sustained workload of the testbench (16 transformers per step under
inrush, with a segment change in every step) the block draws 59.6 mW at
the typical corner (run R034).

The block carries no metal or active fill. Sign-off's DRC did not check
density, so the chip must fill the block's area to the kit's density
rules together with its own.

8. Hand-off views
=================

The views are written from the final routed database by ``make views``
into ``build/flow/views/``. Each file is named for its use, as listed below.

=============================  ==============================================
File                           Content and use
=============================  ==============================================
``xfmr_engine.gds``            layout streamed from the routed database, for
                               chip assembly
``xfmr_engine.lef``            abstract for the chip floorplan and router, the
                               L blocked on Metal1 to Metal5 and TopMetal1,
                               the notch left free
``xfmr_engine.v``              netlist without fill cells, for chip timing
                               and simulation
``xfmr_engine_pg.v``           the same netlist with its ``VDD`` and ``VSS``
                               connections, for chip LVS and power-aware
                               simulation
``xfmr_engine_slow.lib``       timing model at the slow corner (1.08 V, 125 C)
``xfmr_engine_fast.lib``       timing model at the fast corner (1.32 V, -40 C)
``xfmr_engine_slow.spef``      parasitics for flat timing at the slow corner
``xfmr_engine_fast.spef``      parasitics for flat timing at the fast corner
``xfmr_engine_func.sdc``       functional mode constraints
``xfmr_engine_shift.sdc``      scan shift mode constraints
``xfmr_engine_pin_order.txt``  every pin with its edge, layer, centre and
                               order along the edge
=============================  ==============================================

8.1 Parasitics
--------------

Each corner has its own SPEF. Both come from one extraction with the kit's
OpenRCX rules, which hold a nominal model only. The slow SPEF carries the
wire capacitance at 1.12 times nominal and the fast SPEF at 0.88 times,
both with nominal resistance, which is how sign-off extracts the block.

8.2 Timing models
-----------------

Each model is written in a session that holds only its own corner's
libraries and SPEF, because a session with both corners gives the fast
model the slow corner's clock-to-output. The session reads the functional
constraints without their driving cells and port loads, which the chip
supplies. The models carry no OCV derate and no clock uncertainty, so the
chip's timing must apply its own. The clock pins carry the insertion delay
of each tree as minimum and maximum clock tree paths.

Every solver link and register access port has setup and hold arcs, or a
clock-to-output arc, on its own clock. The exceptions are six ports
without a path. The block does not read ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``, and it holds ``s_axi_bresp[0]`` and
``s_axi_rresp[0]`` low because it answers only OKAY and SLVERR.

``make check-views`` checks that both models list every port of the
netlist with these arcs. It also times the final database at the slow
corner with the slow SPEF, without derates and uncertainty, and requires
the slow model's setup and clock-to-output on every link port to agree
with that run within 20 ps.

8.3 Constraints
---------------

The two SDC files stand alone and source no file. Each is written out by
the timer on the final database with both corners' parasitics, after the
project SDC has set the port budgets. Every port delay is therefore a
number, counted from the clock arrival at a reference pin, which is the
clock pin of a register near the mean arrival of its tree at both corners.
This is how sign-off counts the port budgets. The reasons for the
exceptions are given in the project SDCs in ``constraints/``, and the
functional SDC states in a comment the 0.10 ns skew between the clock
pins that its crossings assume (section 2).

8.4 Pin order
-------------

The pin-order view lists the pins of the final database by edge, in the
direction that ``flow/pin_order.txt`` counts them. The notch's vertical
edge counts downwards from the inner corner, its horizontal edge eastwards
from the inner corner, and the top edge from left to right. Positions are
pin centres in µm from the die origin. The supply pins are the TopMetal1
straps and carry no order.
