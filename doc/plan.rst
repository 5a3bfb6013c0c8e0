..
   ==========================================================================
   plan.rst : specification, floorplan and clocking of the block
   ==========================================================================

=======================================
xfmr_engine specification and plan
=======================================

1. The design
=============

``xfmr_engine`` is the three-phase transformer engine of a real-time
electromagnetic-transient simulator chip. It models up to 16 saturating
transformers, each with two three-phase windings on a three-limb core, and
updates their Norton equivalents once per 2.5 µs simulation step, which is
355 cycles of the 142 MHz core clock. The chip carries four engines beside
its network solver, whose factorization block abuts the engine in the notch
of its L-shaped outline.

The block is hardened flat in IHP SG13G2 with eight
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs. It has one level, so its own
sign-off timing is the flat timing, and no step times paths across levels. Ports, registers, memory maps and
the bit-exact arithmetic are given in the interface specification
(``interface.rst``). This document gives the structure, the schedule, the
floorplan and the clocking, and derives their main sizes and margins.

2. Units
========

The units are listed below. Each is a module in its own file.

====================  =========  ==============================================================
Unit                  Instances  Function
====================  =========  ==============================================================
``input_stage``       1          Accepts voltage beats, registers the six voltages, broadcasts
                                 them to the lanes and integrators
``mac_lane``          4          One 16 x 32 product per cycle (``booth_mult``), rounding and
                                 saturation, six row partial sums
``flux_integrator``   3          One per limb: flux update, segment count, offset step,
                                 segment registers of the 16 transformers
``rebuild_unit``      1          Forms the 9 x 9 matrix, eliminates the core nodes with one
                                 ``divider`` and three ``booth_mult_add``, writes and sends
                                 the Norton matrix
``output_stage``      1          Adds the lane sums, the old history current and the offset
                                 step, saturates, writes the state, drives the history link
``step_sequencer``    1          Slot schedule, input pacing, memory addresses, bank and
                                 ping-pong bits, pending bits and rebuild choice, stall
``core_regs``         1          Core side of the register file and the memory window
``axi_regs``          1          AXI4-Lite slave and fabric registers, domain crossing
``sram_256x64``       8          SRAM wrapper with registered read data
====================  =========  ==============================================================

The arithmetic building blocks are the radix-4 Booth multiplier with a 4:2
compressor tree and a parallel-prefix final adder, after "High-Performance
All-Digital Quadrature Frequency Synthesizer/Mixer" (section on the
multiplier), and the parallel-prefix adder of "Hardware Implementation of
32-Bit High-Speed Direct Digital Frequency Synthesizer" (section on the
pipelined accumulator).

3. Schedule
===========

3.1 Slots
---------

One transformer occupies a slot of ``ceil(36/LANES)`` cycles, 9 cycles at four
lanes. In cycle ``i`` of the slot, lane ``l`` forms product ``n = 4i + l`` of the
column-major order, so each cycle uses at most two voltages. Products are
rounded and saturated to 32 bits and summed at full width, so the result does
not depend on the spread. A slot's issue starts only when all three voltage
beats of its transformer are registered. ``sv_ready`` is paced from the slot
counter, so a transformer's first beat is taken only a few cycles before its
issue.

3.2 Steps and rebuilds
----------------------

A step serves transformers 0 to ``N-1`` back to back, then drains. If a
transformer is pending, one rebuild runs after the drain, and the step
boundary follows its last matrix beat. ``sv_ready`` is low from the step's last
voltage beat to the boundary. Running the rebuild after the drain, and not at
the first slot boundary after a segment change, has three effects. The rebuild
never meets a datapath access on a single-port SRAM, no transformer in flight
is stalled by it, and the order of service depends only on the step's
segment changes, not on the cycle at which they were found.

3.3 Budgets
-----------

The schedule meets the three limits below with four lanes. At three lanes the
slot is 12 cycles and the history latency is 25 cycles, over the limit
(section 6). Three lanes are therefore not used. The figures are defined at
the ports in ``interface.rst`` section 3.2.

==========================  =====================================================  ======  =====
Budget                      Derivation                                             Design  Limit
==========================  =====================================================  ======  =====
History latency             beats 0 to 2, issue 3 to 11, multiplier 3, rounded     22      23
                            term 1, accumulate 1, history sum in three stages
                            and saturation 3, three beats
Rebuild                     11 reads, three pivots of 17-cycle division, scaling   115     150
                            in two passes and update on three multiply-adders,
                            five writes and nine beats
Step, 16 transformers       16 slots of 9, prime slot 7, drain, rebuild, boundary  279     355
==========================  =====================================================  ======  =====

The design column gives the figures that the testbench measures at the ports
in its workload run. The output stage resolves the history sum in three
register stages, so that no stage holds a carry chain of more than 14 bits.
The third stage adds one cycle to the history latency, and one to the step,
because the rebuild follows the step's last state write.

4. Memories
===========

The eight SRAMs are used as listed below. Each transformer owns 16 words of
every memory, and the word maps are in ``interface.rst`` section 4.3.

==============================  =============================  ==============================
Instances                       Content                        Accesses per transformer
==============================  =============================  ==============================
``u_coef_a0``, ``u_coef_a1``    Bank A, 128-bit words          lanes read 5 words per slot
                                                               from the active bank
``u_coef_b0``, ``u_coef_b1``    Bank B, 128-bit words          rebuild reads 8 from the
                                                               active bank, writes 5 to the
                                                               other
``u_mag0``, ``u_mag1``          Magnetizing tables, 128 bits   integrators read 8, rebuild 3
``u_state0``, ``u_state1``      State, ping-pong, 64 bits      7 reads from one, 8 writes to
                                                               the other
==============================  =============================  ==============================

Each wrapper registers the read data in the cycle after the read. At the slow
corner the SRAM clock-to-output is up to 5.5 ns of the 7.042 ns period, so
the read-data register sits in the SRAM's pin channel and no logic precedes
it.

Every SRAM input (enable, write, address and write data) is driven from a
port register of its own beside the memory, and all port selection happens
ahead of those registers. The SRAM clock can then run about 1 ns early
(section 8) without costing input setup. A state write therefore reaches
its SRAM one cycle after the output stage requests it, and the step
boundary of a step without a rebuild follows the last history write by one
cycle more. The figures at the ports do not change.

5. Clocks, resets and modes
===========================

The block has two clocks, listed below.

==============  ==============  ============  ==========================================
Clock           Functional      Shift         Logic
==============  ==============  ============  ==========================================
``clk_core``    142 MHz         20 MHz        Datapath, memories, solver links
``clk_fabric``  71 MHz          20 MHz        AXI4-Lite slave, fabric registers
==============  ==============  ============  ==========================================

``clk_fabric`` is ``clk_core`` divided by two in the chip's clock generator,
with coincident rising edges. Both clocks are created on their ports and timed
as synchronous clocks, so a path between the domains has one core period. No
synchronizer sits between the domains. Each reset passes a two-stage
synchronizer in its own domain for assertion and release. The handshake
outputs of the domain close one cycle before its logic enters reset.

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift``
(``test_mode`` 1, ``scan_en`` 1, both clocks at 20 MHz). Scan is full scan,
with seven ``clk_core`` chains and one ``clk_fabric`` chain. Clock gates are
``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, with ``scan_en``
on their test enable. In test mode the SRAM enables are held low.

6. Size and lane count
======================

6.1 Cells per unit
------------------

The logic cells of each unit are listed below for the current RTL, as
``python3 flow/unit_cells.py`` reports them. The script synthesizes the RTL
with the flow's steps at the slow corner (ABC area script, the platform's
dont-use cells), once with every unit kept whole and once flat. Cells are
counted as the flow's synthesis counts them, buffers and tie cells aside,
and the logic cells include the flops. The area is that of the counted
cells.

====================  =========  ===========  ======  ==========
Unit                  Instances  Logic cells  Flops   Area (µm²)
====================  =========  ===========  ======  ==========
``mac_lane``          4               14,204   1,652     205,007
``rebuild_unit``      1               14,740   2,335     230,795
``flux_integrator``   3                6,800   1,122     104,952
``output_stage``      1                4,575     797      78,771
``step_sequencer``    1                2,377     405      37,125
``input_stage``       1                  216     193       9,752
``sram_256x64``       8                2,104     528      37,319
``axi_regs``          1                1,685     326      27,810
``core_regs``         1                  414     193      11,551
Top level             1                2,366     460      38,518
Sum of the units                      49,481   8,011     781,599
Flat synthesis                        46,502   8,003     760,625
====================  =========  ===========  ======  ==========

The units add up to 6.4 % more logic cells than the flat synthesis, and the
script reports this as a failure of its 3 % check. The flops of the two runs
agree within 8, so the difference is combinational logic, which ABC maps for
each kept unit on its own. The unit figures therefore give the shares, and
the flat figure is the size of the block.

The flat synthesis gives 46,502 logic cells (0.761 mm²), 45 % above the
planned size of about 32,000 cells and within the specification's ceiling of
64,000. The lanes and the rebuild unit hold 58 % of the unit sum.
A lane costs 3,551 cells, so three lanes would leave the block at about
43,000 cells.

6.2 Lane count
--------------

The lane count is set by the history latency, which is listed below for
three and four lanes. Both figures are measured by the testbench in its
workload run, the three-lane one with ``LANES`` set to 3 in the package.

=====  ============  ================  =====
Lanes  Slot cycles   History latency   Limit
=====  ============  ================  =====
4      9             22                23
3      12            25                23
=====  ============  ================  =====

A lane fewer lengthens the slot by three cycles, and the latency grows with
it. The third register stage of the history sum (section 3.3) costs one
cycle, so three lanes would miss the limit even without it, at 24 cycles.
Four lanes are used.

7. Floorplan
============

7.1 Outline
-----------

Utilization is taken as OpenROAD counts it, standard-cell and macro area
over the core, with the L (notch excluded) as the core. The sizes follow
from the synthesized area, as listed below.

==============================  =================================================
Quantity                        Value
==============================  =================================================
Standard cells at placement     0.919 mm², scan flops and tie cells included
SRAMs                           8 x 93,180 µm² = 0.745 mm²
L-shaped core                   (0.919 + 0.745) / 0.53 = 3.14 mm²
Bounding core                   L / 0.75 = 4.19 mm², 2421 x 1731 µm at 1.4:1
Notch                           lower-right quarter, 1211 x 866 µm
==============================  =================================================

The die is the core L grown by 3.84 µm (eight sites) in x and 3.78 µm (one
row) in y on every side, which the floorplan command accepts as a polygon.
The margin keeps the follow-pin rails, whose half width would otherwise
stand outside the outline, inside the die.

7.2 Memories
------------

Every SRAM lies flat (R0 or MX), because its signal pins are Metal2 stubs on
one long edge under a full Metal3 obstruction and its supply stripes run on
Metal4 across the short side. The SRAMs form facing pairs, so every pin edge
opens onto a channel about 130 µm wide, as listed below. No vertical track
crosses an SRAM, so a column of SRAMs is a wall for north-south wires. Soft
placement blockages keep logic out of the middle of every channel, and the
pin wires run out along it.

Each SRAM column stands 80 µm off its die edge, so that every channel opens
at both ends and north-south wires pass beside the column. Flush with the
edges (R011 to R019), every channel opened at one end only, and a net from
a channel to a cell just behind the far SRAM of its pair went round the
whole column (270 such nets behind ``u_mag1`` at placement in R020). The
placer counts such a hop as short, so a 100 µm strip behind each SRAM whose
back faces the logic (``u_mag1``, ``u_coef_b0`` and ``u_coef_b1``) is kept
free of cells.

==========================  ===============================================  ===========
Pair                        Place                                            Orientation
==========================  ===============================================  ===========
Bank A                      top edge, one each side of the centre gap        R0
Bank B                      below bank A across a 130 µm channel             MX
State                       left leg, bottom, facing across a channel        MX, R0
Magnetizing tables          left leg, above the state pair, facing           MX, R0
==========================  ===============================================  ===========

The centre gap above the inner corner carries the clock and register entry
and the coefficient traffic. The lanes, input stage, sequencer and rebuild
unit sit in the top band around the inner corner, so the voltage broadcast
stays short. The integrators and the state and table port registers use the
left band.

7.3 Pins
--------

The voltage pins run down the notch's vertical edge from the inner corner on
Metal3. The history pins run east along the notch's top edge from the inner
corner on Metal4, followed by the matrix pins. Register, clock, reset and
test pins sit at the centre of the top edge on Metal4. ``flow/pin_order.txt``
holds the order.

7.4 Power grid
--------------

The grid has Metal1 follow-pins and TopMetal1 straps, which are the block's
supply pins. Over every SRAM, Metal5 straps cross its Metal4 supply stripes
in both the VDD! band next to the pin edge and the VDDARRAY! band. Metal5
carries no core-wide straps, which leaves it to signals. TopMetal2 is left to
the chip.

8. Clock trees
==============

``clk_core`` enters at the top centre. Its trunk runs down the centre gap to
the root buffer, which the tree builder places at the centre of the sinks
near the inner corner, and the tree spreads from there over both bands. The
builder clusters the registers into leaves of at most eight sinks within
60 µm and buffers the branches every 400 µm. A spacing of 100 µm gave a chain
of repeaters on every branch and about 0.6 ns more insertion delay. Each clock
gate gets a subtree of its own, and the builder balances the gated branches
against the free ones with delay buffers. Where it leaves a net with more
than eight loads, the loads are split into groups of eight behind one new
buffer each. Before the builder runs, a clock gate whose registers lie in
groups far apart is cloned, one clone per group. After it, the tree stage
moves tree cells and loads off nets that cross an SRAM, puts repeaters in
the SRAM gaps, moves a register clock pin far from its driver to a nearer
net of the same tree or gives it a buffer of its own, and balances the tree
on the timer's arrivals before and after the SRAM taps.

The SRAM clock pins are taken off the port net before the tree is built.
Each is then hung on its own buffer, which is driven from the tree buffer
nearest the SRAM among those that arrive 0.15 to 0.55 ns ahead of the
target. The target is the registers' mean arrival at the slow corner less
1.0 ns. The early clock gives the read path the time that the SRAM's
clock-to-output takes, and every SRAM input is driven from a register of its
own, so input setup keeps the same advance.

``clk_fabric`` gets its own tree. A chain of buffers ahead of its root then
brings its arrival at the crossing registers within 0.05 ns of the core
tree's arrival at its own crossing registers, at the slow corner. Both
clocks then reach the crossing registers together, and the only skew left
between them is the 0.10 ns that the integration notes allow between the
two pins. The measured trees are listed in the run records and the
integration notes.
