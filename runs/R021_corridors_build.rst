..
   ==========================================================================
   R021_corridors_build.rst : make signoff with the SRAM corridors
   ==========================================================================

===========================================
R021 make signoff with the SRAM corridors
===========================================

R021 is ``make signoff`` at commit f6044f0, from an empty build folder at
eight threads: the RTL of 1be630b, the SRAM columns 80 µm off the die
edges with no cells behind the three SRAMs whose backs face the logic,
repeaters every 1,000 µm, and no wire length limit in the global-route
repair. Its stages up to the tree repeat trial O of R020 exactly, since
the netlist, the scripts and the thread count are the same. This record
gives the stages that had ended when it was written.

1. Synthesis, placement and tree
================================

Synthesis gave 46,432 logic cells (763,699 µm²), 53.68% of the L at the
start of placement. The placement repair inserted 1,977 buffers in 506
nets, and the tree stage 45 more, 86 setup buffers and 673 hold buffers.
The tree was balanced with 102 delay buffers. The figures of each stage
are listed below.

=====================  ==========  ==========
Figure                 Placed      After tree
=====================  ==========  ==========
Setup WNS, slow        -1.184 ns   -0.081 ns
Setup TNS, slow        -19.76 ns   -0.237 ns
Setup violators        43          4
Hold WNS, fast         -0.262 ns   +0.029 ns
=====================  ==========  ==========

After the tree the four failing endpoints are integrator differences at
36 levels. The tree report at the slow corner:

.. code-block:: text

   clk_core   slow  registers  7861  min  2.841  mean  2.995  max  3.201 ns
   clk_core   fast  registers  7861  min  1.233  mean  1.403  max  1.545 ns
   clk_fabric slow  registers   174  min  3.084  mean  3.102  max  3.118 ns
   clk_fabric fast  registers   174  min  1.305  mean  1.317  max  1.327 ns

The spread of the clk_core registers is 0.360 ns at the slow corner,
under the tree check's 0.40 ns. The SRAM clock pins arrive at 1.94 to
2.08 ns, about 1 ns ahead of the registers' mean.

2. Global route
===============

Global routing took 10.5 minutes and ended with 149 overflows, as in trial
O (112 of its 128 markers over ``u_mag1``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          308738        151278           49.00%             0 /  1 / 24
   Metal3          504231        267813           53.11%             0 /  0 / 0
   Metal4          569296        123032           21.61%             0 /  1 / 125
   Metal5          685696        140717           20.52%             0 /  0 / 0

The repair of slew and capacitance on the routed estimate inserted 58
buffers in 62 nets, in seconds, against 1,961 in an hour in R019. Setup
then read -0.841 ns over 367 endpoints. The setup repair, with buffering,
had run for more than an hour when this record was written.

A trial of the same stage with a sizing-only setup repair (trial R, from
trial O's routes at four threads) took 3.5 minutes for the whole stage.
After it the estimate read -0.814 ns over 38 endpoints before hold repair
and -1.347 ns over 65 after it, with hold at -0.105 ns over 4 endpoints.
Hold repair put three delay cells of 0.69 ns each on a 38-level lane
adder path, since on the routes hold had fallen from +0.029 ns after the
tree to -0.52 ns (447 endpoints) and the repair may break setup. The loss
of hold on the routes comes from the clock nets, whose routed arrivals
differ from the placement estimate (R018).

3. The tree on the routes
=========================

The clk_core register arrivals of trial O, which has R021's tree, were
taken from the same database on placement estimates and on its global
routes, at the slow corner:

.. code-block:: text

   placement estimate   2.822 .. 3.187 ns
   global routes        2.545 .. 3.892 ns
   change per register  -0.439 .. +0.868 ns, mean -0.098 ns

The registers that lose most hang on leaves of the main register tree
driven by ``clkbuf_6_12__f_clk_core_regs``, which the tree builder placed
at (549, 619), inside the channel of the table pair, with its leaves at
(462 to 492, 861 to 1009), behind ``u_mag1``. That clock net must go
round the SRAM column on its route. The gated subtrees (lane run clocks,
coefficient write data, rebuild datapath) gain up to 0.44 ns. With
``make report-crossings`` on the tree database, 56 clock nets cross an
SRAM in this way, 34 of them over ``u_mag1``, beside 522 signal nets. The
tree builder, like the placer, counts a hop across a macro as short, and
these nets are the cause of the 0.74 ns that some branches lost on their
routes in R018, and of the hold lost on the routes in section 2.

4. Detailed route of trial R
============================

Trial R went on from its global-route stage to detailed routing at four
threads. The router's violations fell from 30,913 to 167 by the 14th
iteration and stood at 203 in the 20th, 163 of them Metal4 shorts:

.. code-block:: text

   iteration   0      1      2     3    4    5   10   14   17   20
   violations  30913  11998  11518 992  468  354  172  167  230  203

   Viol/Layer      Metal4   Via4 Metal5
   Cut Spacing          0      3      0
   Metal Spacing       27      0      6
   Short              163      0      4

Metal4 carries 125 of the 149 overflows that global routing left, over
``u_mag1``, where the macro blocks Metal4. The overflows of the global
route thus come back as shorts that the router cannot clear, and the rule
of no overflow before detailed routing stands.

5. Overflow trials
==================

Two more trials were judged at global route before repair, at four
threads. Their results are listed below beside R021.

=====  ======================================  ========  ===========  ===========
Trial  Change from R021                        Overflow  Route setup  Route hold
=====  ======================================  ========  ===========  ===========
R021   none                                    149       -0.841 ns    n/a
T1     100 congestion iterations, not 30       60        -1.046 ns    -0.424 ns
T2     150 µm shadows, not 100                 244       -1.095 ns    -0.362 ns
=====  ======================================  ========  ===========  ===========

T1 started from trial O's tree database and stopped after 65 of its 100
iterations, with 45 of its 60 overflows on Metal4. T2 was placed again; it
read +0.009 ns and hold +0.045 ns after the tree, but the wider strips
crowded the cells elsewhere. Neither reaches a route without overflow.
R021's setup of -0.841 ns is after its repair of slew and capacitance,
while the trials read theirs before it.

6. Not checked
==============

Detailed routing, the ECO rounds, the final database, the views and
``signoff run`` had not run on R021 when this record was written. Trial R
was still in detailed routing, so no extraction of it exists.
