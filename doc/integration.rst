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
is left free for the solver's factorization block. The outline follows the
synthesized size, so its dimensions are those of the run named in the
README. The solver links sit on the two inner edges of the notch, in the
order of ``flow/pin_order.txt``, which is the solver's pin order.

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
routed database of run R011 (final stage, nominal extraction) are listed
below. The chip's tree must be balanced against the figures of the final
views.

============  ==============================  ==============================
Clock         Registers, slow corner (ns)     Registers, fast corner (ns)
============  ==============================  ==============================
clk_core      2.211 to 3.600, mean 2.598      0.966 to 1.838, mean 1.162
clk_fabric    2.547 to 2.572, mean 2.558      1.083 to 1.099, mean 1.089
============  ==============================  ==============================

The SRAM clock pins are tapped ahead of the registers' mean, at 1.38 to
1.80 ns at the slow corner and 0.62 to 0.80 ns at the fast corner.

3. Resets and modes
===================

Each reset is asynchronous at the pin and synchronized inside the block for
both assertion and release. It needs its clock running. The chip must hold
each reset pin low for at least two periods of that pin's own clock, which
is 14.1 ns on ``rst_core_n`` and 28.2 ns on ``rst_fabric_n``, because a
shorter pulse can pass between the synchronizer's samples and be ignored.
The two resets can be asserted and released in any order. In shift mode
(``test_mode`` 1, ``scan_en`` 1) both clock pins run at 20 MHz, the logic
resets are held inactive and the SRAM enables are held low. Scan chains 0
to 6 shift on ``clk_core`` and chain 7 on ``clk_fabric``.

4. Power
========

The block is fed where the chip's TopMetal2 straps cross the block's
TopMetal1 straps. The static IR-drop analysis assumes chip TopMetal2 straps
at a 100 µm pitch, and uses only those crossing points as sources. The
static drop limit of 3% per rail is the block's share. The chip's own drop
comes on top.
