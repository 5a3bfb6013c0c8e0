..
   ==========================================================================
   R006_rebuild_selects.rst : placement with registered rebuild selects
   ==========================================================================

==================================================
R006 Placement with registered rebuild selects
==================================================

The RTL of commit efb2658 (rebuild unit with the table conductance and the
operand selects registered) was placed with the flow and settings of R005.

Result
======

The figures before and after the change are listed below.

==========================  ==============  ==============
Figure                      R005            R006
==========================  ==============  ==============
Logic cells (synthesis)     47,882          48,138
Cell area at placement      0.926 mm²       0.934 mm²
Utilization over the L      53.05 %         52.95 %
Bounding core               2426 x 1731 µm  2433 x 1739 µm
Setup WNS, slow             -1.433 ns       -0.673 ns
Setup TNS, slow             -101.7 ns       -11.35 ns
Failing endpoints           228             47
Hold WNS, fast (no tree)    -0.108 ns       -0.112 ns
==========================  ==============  ==============

The worst groups of R006 follow.

.. code-block:: text

   slack    arrival  levels ends    startpoint -> endpoint
   -0.673    7.119     38     33  u_lane.base -> u_lane.sum
   -0.340    6.806     41      6  u_lane.sum -> u_output.pair
   -0.168    6.666     36      3  u_integrator.flux_old -> u_integrator.flux_base
   -0.074    6.495     39      3  u_rebuild.u_mult.stage2_upper_carry -> u_rebuild.result_q
   -0.024    6.498     38      1  u_integrator.offset_step -> u_output.base
   -0.013    6.495     42      1  u_lane.u_mult.stage2_upper_sum -> u_lane.u_mult.product
    0.021    6.281     19      1  u_sequencer.mode -> u_coef_a1.u_macro/A_MEN

Diagnosis
=========

The rebuild unit's groups are gone. What remains is one add per stage on
41 and 40 bits, which the area script maps with 36 to 41 levels: the
lane's accumulate, the output sum of the lanes, and the integrator's flux
base. Each is a plain adder now, with its operands in flip-flops, so the
depth is the mapping's and not the RTL's. The SRAM enable path meets
with ideal clocks but will fail once the SRAM clocks are tapped early.

Next
====

Map these adders as parallel-prefix structures that the area script keeps
(the project's ``prefix_adder``), or split them in carry-save form with the
history latency's last spare cycle, and drive the SRAM inputs from
flip-flops before the clock tree is built. Placed WNS is 0.32 ns short of
the -0.35 ns aim.

Pictures: ``R006_place_layout.png``, ``R006_place_density.png``.
