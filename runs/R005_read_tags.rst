..
   ==========================================================================
   R005_read_tags.rst : placement with tagged read selects
   ==========================================================================

==========================================
R005 Placement with tagged read selects
==========================================

The RTL of commit 75b06e9 (read selects driven by side tags, each lane's
old row sum selected a cycle ahead) was placed with the flow and settings of
R003 (area mapping, 53% over the L, four threads).

Result
======

The figures before and after the change are listed below.

==========================  ==============  ==============
Figure                      R003            R005
==========================  ==============  ==============
Logic cells (synthesis)     48,366          47,882
Cell area at placement      0.921 mm²       0.926 mm²
Utilization over the L      52.97 %         53.05 %
Setup WNS, slow             -1.942 ns       -1.433 ns
Setup TNS, slow             -119.6 ns       -101.7 ns
Failing endpoints           244             228
Hold WNS, fast (no tree)    -0.069 ns       -0.108 ns
==========================  ==============  ==============

The worst groups of R005 follow.

.. code-block:: text

   slack    arrival  levels ends    startpoint -> endpoint
   -1.433    7.889     38     48  u_rebuild.mag_tag_limb_q -> u_rebuild.stored
   -1.233    7.706     28     37  u_rebuild.pivot_q -> u_rebuild.operand_b
   -1.088    7.494     27     34  u_rebuild.pivot_q -> u_rebuild.operand_a
   -0.629    6.820     22      1  u_sequencer.mode -> u_coef_a1.u_macro/A_MEN
   -0.291    6.753     40      6  u_integrator.offset_step -> u_output.base
   -0.238    6.723     37     21  u_lane.addend -> u_lane.sum
   -0.236    6.723     43     11  u_lane.sum -> u_output.pair

Diagnosis
=========

The lane and read-select groups of R003 are gone, and the datapath now
misses by 0.3 ns at most. The rebuild unit holds the three worst groups:
the table word passes the segment select, the add to the core diagonal and
saturation in one cycle, and the operand select decodes the pivot counter
in front of a wide multiplexer. A new group appears at the SRAM enable
pins, where the engine's mode reaches ``A_MEN`` through the port
arbitration. That path will get worse once the SRAM clocks are tapped
early, since the advance eats input setup, so the SRAM inputs must come
from flip-flops through at most one multiplexer before the clock tree is
built.

Fix
===

The rebuild unit's table-arrival and operand-select paths are being
pipelined. The SRAM input arbitration is the next RTL item.

Pictures: ``R005_place_layout.png``, ``R005_place_density.png``.
