..
   ==========================================================================
   R003_R004_mapping.rst : area against speed mapping at placement
   ==========================================================================

=============================================
R003 and R004 Area against speed mapping
=============================================

Pre-placement timing of the pipelined RTL showed that the flow's
area-oriented ABC script carries no delay target, so it relaxes every path,
adders included, up to the longest one in the design. The two runs placed
the same RTL (commit 4950d0e, flow of commit 8ff295d) side by side, R003
with ``ABC_AREA = 1`` and R004 with ``ABC_AREA = 0``, each on four threads.

Result
======

The figures of both runs are listed below.

==========================  ==============  ==============
Figure                      R003, area      R004, speed
==========================  ==============  ==============
Logic cells (synthesis)     48,366          46,651
Logic area (synthesis)      0.751 mm²       0.800 mm²
Cell area at placement      0.921 mm²       0.970 mm²
Bounding core               2423 x 1731 µm  2459 x 1754 µm
Setup WNS, slow             -1.942 ns       -1.957 ns
Setup TNS, slow             -119.6 ns       -199.5 ns
Failing endpoints           244             328
Hold WNS, fast (no tree)    -0.069 ns       -0.225 ns
==========================  ==============  ==============

The worst groups of R003 follow.

.. code-block:: text

   slack    arrival  levels ends    startpoint -> endpoint
   -1.942    8.340     31     42  u_lane.first -> u_lane.sum
   -1.531    7.984     12      4  u_sequencer.mode -> u_core_regs.creg_win_rdata
   -1.186    7.668     34     52  u_sequencer.mode -> u_rebuild.stored
   -0.987    7.433     33     16  u_rebuild.mag_tag_limb_q -> u_rebuild.stored
   -0.621    7.115     34     18  u_lane.row -> u_lane.sum
   -0.594    7.053     27     39  u_rebuild.step_q -> u_rebuild.operand_a

Diagnosis
=========

The speed script shortened the logic depth (27 levels against 31 to 43)
but gave 5% more area, more failing endpoints and a worse TNS, so the area
script stays. The remaining groups are structural. The sequencer's mode
selected the 128-bit and 64-bit read data of the coefficient and state
pairs, and each lane's first flag and row select sat in front of its
41-bit accumulate.

Fix
===

Each read now carries the side of its memory pair to its data, so the read
selects come from flip-flops, and each lane selects its old row sum a cycle
ahead (commit 75b06e9). The rebuild unit's table-arrival and operand-select
paths are the next RTL work.

Pictures
========

R003 layout and density: ``R003_place_layout.png``,
``R003_place_density.png``. Logic fills the top band and the centre band
above the inner corner. The left band along the notch holds the
integrators and the state port logic, with bins up to about 80%. The
channels between the left-leg SRAM pairs hold few cells.
