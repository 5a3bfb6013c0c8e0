..
   ==========================================================================
   R002_pipelined_rtl.rst : placement after the first pipelining round
   ==========================================================================

=============================================
R002 Placement after the first pipelining round
=============================================

The RTL of commit 72c7e06 (pipelined datapath, smaller rebuild unit) was
placed with the flow of commit 029bac5 at 53% over the L.

Result
======

The figures before and after the RTL change are listed below.

==========================  ==========  ==========
Figure                      R001        R002
==========================  ==========  ==========
Logic cells (synthesis)     about 53,300 48,254
Setup WNS, slow             -3.512 ns   -1.714 ns
Setup TNS, slow             -3301 ns    -184.8 ns
Failing endpoints           2,087       439
Hold WNS, fast (no tree)    -0.061 ns   -0.046 ns
==========================  ==========  ==========

The worst groups of the report follow.

.. code-block:: text

   slack    arrival  levels ends    startpoint -> endpoint
   -1.714    8.182     28    186  u_sequencer.rebuild_index -> u_rebuild.stored
   -1.273    7.761     43     37  u_lane.sum -> u_output.pair
   -1.186    7.644     43     81  u_lane.row -> u_lane.sum
   -1.132    7.626     39     15  u_integrator.offset_step -> u_output.base
   -0.741    7.239     12     31  u_sequencer.rebuild_index -> u_lane.coef

Diagnosis
=========

The worst group ran from the rebuild index through a 16-to-1 lookup of the
transformer's bank bit into the select of 128 bits of read data, which the
placer buffered through a chain of seven small buffers (2.5 ns). The bank
bit cannot change during a rebuild, so the lookup need not sit on the path.

Fix
===

The bank bit is registered with the index when the rebuild is chosen
(commit 4950d0e). A trial of ``repair_timing`` at placement reached
-1.05 ns but -2.21 ns after legalization, so it was not adopted.
