..
   ==========================================================================
   R001_first_placement.rst : first placement of the full design
   ==========================================================================

=======================================
R001 First placement of the full design
=======================================

The RTL of commit 95d0238 (four lanes, first complete integration) was
synthesized by the flow at full size and placed on the L floorplan at 53%
utilization over the L. Placed timing was read at the slow corner with
ideal clocks, the SDC's 5% derates and 0.21 ns setup uncertainty.

Result
======

The figures of the run are listed below (``reports/floorplan.txt`` and
``reports/place_timing.txt`` of the flow).

==========================  ==================
Figure                      Value
==========================  ==================
Standard cells              61,711 (53,296 without ties)
Standard cell area          0.966 mm²
Bounding core               2454.72 x 1753.92 µm
Utilization over the L      53.00 %
Setup WNS, slow             -3.512 ns
Setup TNS, slow             -3301 ns
Failing endpoints           2,087
Hold WNS, fast (no tree)    -0.061 ns
==========================  ==================

The worst path groups of the report follow.

.. code-block:: text

   slack    arrival  levels ends    startpoint -> endpoint
   -3.512   10.010     63     93  mag_tag -> u_integrator.offset_step
   -2.906    9.384     61     56  mag_tag -> u_integrator.step_sum
   -2.580    9.014     49   1020  u_rebuild.u_mult.product -> u_rebuild.stored
   -2.479    8.918     47    129  u_sequencer.tag_valid -> u_lane.sum
   -2.322    8.788     47     64  u_integrator.offset_step -> u_output.pair
   -2.251    8.735     51     32  u_output.pair -> u_output.pair

Diagnosis
=========

Every failing group is a single-cycle chain of arithmetic in the RTL, not
a placement effect. The integrator added the flux, counted the segment,
selected two offsets and subtracted and saturated them in one cycle. The
lanes rounded, saturated and accumulated in one cycle, and the output
stage added the lanes, the old current and the offset step at once. The
area script of ABC mapped the adders on these paths as near-ripple chains
of NAND gates (40 or more levels), since it relaxes every path up to the
longest one in the design, which was the rebuild unit's divider.

Fix
===

The RTL was pipelined (commit 72c7e06): integrator in four short stages,
rounded term registered before the accumulate, the offset step added to the
old current a cycle early, counters prepared a cycle ahead. The history
latency grew from 20 to 21 cycles. The rebuild unit was restructured
around three 16 x 17 multiply-adders, which also removed its worst path.
