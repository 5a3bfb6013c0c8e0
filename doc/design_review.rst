..
   ==========================================================================
   design_review.rst : review findings and the tests that cover them
   ==========================================================================

=====================================
xfmr_engine design review
=====================================

1. Findings on the plan
=======================

The plan was reviewed before design work against the requirements, by working
concrete cases through it. The findings and their fixes are listed below. The
last column names the testbench run or flow run that covers each finding.
Bench runs are named by their plusargs (``test=workload`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Voltages streamed back to back at 4 lanes: a transformer accepted in
       full ahead of its slot leaves its last history beat 25 cycles after its
       first voltage beat (31 at 3 lanes), over the 23-cycle limit.
     - high
     - ``sv_ready`` is paced from the slot counter, so a first beat is taken
       only a few cycles before its issue. The input buffer covers only the
       one-cycle slip of the registered stall.
     - ``test=workload``: ``hist_latency_cycles`` for every transformer
   * - DR-2
     - A rebuild starting in the cycle before the registered stall takes
       hold collides with a datapath read on a single-port SRAM, or its reads
       overwrite read data that the frozen datapath has not used.
     - high
     - The rebuild now runs only after the step has drained, while
       ``sv_ready`` is low and no datapath access is in flight (section 3 of
       the plan). The wrappers still capture every read. An RTL assertion
       flags a datapath access while the rebuild owns a memory.
     - ``test=workload``, ``test=deferral`` (a rebuild in every step) with the
       RTL assertion armed
   * - DR-3
     - Toggle handshake across a reset of one side: after an odd number of
       accesses a core reset replays or loses an access, and a fabric reset
       flips the toggle so the core acts on reset values.
     - high
     - While either side is in reset the core copy follows the fabric
       toggle without acting, open accesses end with SLVERR, and the core
       samples fabric registers only while its fabric-in-reset flag is clear.
     - ``test=core_reset`` and ``test=fabric_reset``, both toggle parities,
       with an access in the first cycle after release
   * - DR-4
     - Upright SRAMs turn their Metal4 supply stripes parallel to the Metal5
       straps and need wrong-way Metal2 pin access under a full Metal3
       obstruction.
     - high
     - Every SRAM lies flat (R0 or MX) in facing pairs. Metal5 straps cross
       the VDD! and VDDARRAY! bands of every SRAM.
     - floorplan check in CI (orientation), grid check of the placed
       database; run R011's sign-off passes macros, grid (every supply pin
       on its net) and LVS on the routed layout
   * - DR-5
     - SRAM input hold is up to 1.11 ns at the slow corner. With a 0.5 ns
       early clock tap, about 1,100 pins miss hold by 0.38 ns, and a larger
       advance eats the 0.97 ns ``A_MEN`` setup.
     - medium
     - SRAM clocks are tapped about 1 ns early, limited by input setup. Bit
       masks are tied high. The remaining hold is fixed by delay cells in the
       channels, budgeted at 1,100.
     - run R011: SRAM clocks 0.8 to 1.2 ns ahead of the registers' mean at
       the slow corner, every SRAM input from a register, 42 hold buffers
       on SRAM inputs, hold met in sign-off at the slow, typical and fast
       corners in both modes
   * - DR-6
     - One division per pivot gives ``1/a``, which overflows 16 bits for any
       pivot below 0.5; a radix-2 quotient makes the rebuild about 152 cycles.
     - medium
     - A 32-bit reciprocal with 16 fraction bits from a radix-4 divider, fixed
       in the model with the rebuild's cycle count.
     - ``test=limits`` (pivots of 1 LSB and near full scale),
       ``rebuild_cycles`` of ``test=workload``
   * - DR-7
     - The left leg band was to hold the rebuild unit, the integrators and two
       lanes, about 0.30 mm² of cells in 0.27 mm².
     - medium
     - All lanes, the input stage, the sequencer and the rebuild unit sit in
       the top band around the inner corner. Only the integrators and port
       registers use the left band.
     - density map and layout picture of the first placement
   * - DR-8
     - Latency and step figures taken as the worst case of a run with
       backpressure include stall cycles, which the requirement excludes.
     - medium
     - The figures are defined at the ports with the ready inputs held high.
       Since the rebuild runs after the drain, the workload run has no stall
       inside a transformer's window. Backpressure is tested in its own runs.
     - definitions in the specification, ``test=workload`` figures
   * - DR-9
     - A core reset asserted in the middle of a link beat drops a valid
       mid-cycle at the solver's flops. After release the engine resumes
       with reset bank, segment and ping-pong bits against SRAM contents that
       survived.
     - medium
     - Reset assertion and release are both synchronized. The link and AXI
       handshake outputs close one cycle before the logic enters reset. A core
       reset sets a sticky status bit that keeps the engine disabled until the
       host reloads and restarts it.
     - ``test=core_reset``: link outputs, sticky status, reload and bit-exact
       rerun
   * - DR-10
     - With a fresh change in every step and fresh changes served first, a
       deferred transformer can wait for the rest of the run.
     - medium
     - Pending changes are served in a rotating order after the transformer
       rebuilt last, which bounds the wait to 15 steps. The longest wait is a
       status register.
     - ``test=deferral``: ``DEFER_COUNT`` and ``MAX_WAIT`` against the model
   * - DR-11
     - A rebuild in progress stalled the rebuild unit itself (deadlock), and a
       held link output register presented a beat again after it was taken.
     - low
     - The stall holds only the compute pipeline and datapath SRAM enables.
       The rebuild unit, link output registers and skid buffer run on their
       own handshakes.
     - ``test=backpressure`` with both seeds
   * - DR-12
     - A small separate ``clk_fabric`` tree has about 1 ns less insertion
       delay than the core tree, so every fabric-to-core bit misses hold.
     - medium
     - ``clk_fabric``'s tree is built to the core tree's insertion delay at the
       crossing registers. The integration notes give one insertion figure for
       both clock pins.
     - run R011, final database: fabric-to-core hold +0.081 ns at the fast
       corner and +0.485 ns at the slow corner, core-to-fabric +0.138 and
       +0.527 ns; insertion delay 2.598 ns (clk_core mean) and 2.558 ns
       (clk_fabric mean) at the slow corner; hold met in sign-off at every
       corner

2. Findings of the second review
================================

A second reading of the plan and the requirements gave the cases below. Each
was checked against the design as specified here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A gap in ``sv_valid`` between a transformer's beats lets the lanes
       start on the previous transformer's voltages, since issue could begin
       before the third beat.
     - high
     - Issue of a transformer, and its flux integration, start only when all
       three of its voltage beats are registered.
     - ``test=svgaps``: random gaps between every pair of beats
   * - R2-2
     - ``rst_core_n`` falling mid-cycle clears the datapath while ``sv_ready``
       is still high, so the solver counts a beat into logic in reset. A
       fabric reset drops the toggle at once and the core sees a false
       request, or samples it near its edge.
     - high
     - Reset assertion is synchronized as well as release. The handshake
       outputs close and the other domain's in-reset flag is set one cycle
       before the logic and crossing registers enter reset.
     - ``test=core_reset`` and ``test=fabric_reset`` with resets falling
       between clock edges
   * - R2-3
     - The two clock pins have no skew limit, and fabric-to-core paths have
       only 50 ps of hold margin in the block, so chip-level skew can break
       them unseen by block or chip timing.
     - medium
     - The integration notes state the allowed skew between the two clock
       pins, and the block's SDC carries it as extra inter-clock uncertainty.
     - inter-clock uncertainty in the functional SDC, checked by the sign-off
       timing run
   * - R2-4
     - A stall rising while the second coefficient word of a pair is in
       flight makes the single read register overwrite the first word, which
       the frozen lanes still need.
     - high
     - Each arriving word is captured into staging that the stall does not
       hold, with room for the word that lands in the first stalled cycle.
     - ``test=backpressure``: ready falling in every cycle position
   * - R2-5
     - Consecutive steps overlap in the single-port state memory, and the
       bank bit flips while the first coefficient word of the next step is
       prefetched.
     - high
     - ``sv_ready`` stays low from the last voltage beat of a step until the
       last state write and any rebuild have finished. Then the state
       memories swap, bank bits flip and prefetch starts.
     - ``test=workload`` (voltages offered back to back across steps)

3. Review of the changed schedule
=================================

Moving the rebuild behind the drain changed the architecture, so the plan and
the specification were reviewed again by a reader who had no part in them.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3-1
     - At three lanes a rebuild of its full 150 cycles after the drain gives a
       step of 357 to 366 cycles, over 355.
     - high
     - Three lanes are not used. At four lanes the step is about 290 cycles.
       The rebuild's own duration stays bounded by 150 cycles.
     - ``test=workload``: ``step_cycles`` and ``rebuild_cycles``
   * - R3-2
     - A voltage beat accepted in the cycle in which the stall takes hold is
       lost if the input register is held, or overwrites the voltages of the
       transformer still issuing if it is not.
     - high
     - The input registers are double-buffered per slot and not held by the
       stall.
     - ``test=backpressure`` with voltages streaming
   * - R3-3
     - Read literally, a rebuild in progress stalls its own memory enables,
       and a matrix beat advanced before the registered stall is seen is lost.
     - medium
     - The rebuild unit is exempt from the stall and advances its beats only
       on a transfer.
     - ``test=backpressure`` (``sm_ready`` random)
   * - R3-4
     - At five lanes the state write port has no spare cycle in a slot.
     - medium
     - Four lanes are used, with one spare write cycle per 9-cycle slot.
     - ``test=workload``
   * - R3-5
     - A W1C clear meeting a hardware set of the same bit has no stated
       outcome.
     - medium
     - The set wins.
     - ``test=window``
   * - R3-6
     - Once a step boundary has sampled ``ENABLE`` high, only a core reset
       returns the engine to idle if the solver stops sending.
     - medium
     - ``ENABLE`` and ``LAST`` are sampled in every cycle from the boundary
       until the first beat of the next step, and a low ``ENABLE`` stops the
       engine there (commit 1dd447b).
     - bench ``ctrl_sampling`` (``ENABLE`` cleared and ``LAST`` written
       while waiting, fabric reset while waiting, both swept over every
       cycle to the first beat), bench ``ctrl_stall`` (``ENABLE`` cleared,
       cleared and set, or ``LAST`` raised while a held history beat stalls
       the engine after the boundary); end of every bench run
   * - R3-7
     - A zero pivot or a saturated value gives a clamped matrix with no flag.
     - low
     - No fix. The arithmetic is specified with saturation and the model
       follows it. A status flag is left for a later revision.
     - ``test=limits`` (zero and one-LSB pivots against the model)
   * - R3-8
     - A combinational path from an AXI input to an AXI output cannot meet
       7.0 ns in and out on a 14.08 ns period.
     - low
     - Every AXI output comes from a flip-flop.
     - sign-off timing of the functional mode
   * - R3-9
     - No skew limit between the clock pins, bank roles fixed to A and B in the
       memory table, and resets in scan mode not stated.
     - low
     - Skew limit in the integration notes and the SDC (R2-3), banks named
       active and inactive, ``test_mode`` holds the logic resets inactive.
     - functional SDC, plan section 4, scan shift simulation

4. Review of the RTL changes for the second freeze
==================================================

The RTL changes of commit 2abdc89 (history sum in three stages, window
enables from registers, late ``sv_valid`` in the sequencer, prefix adders
in the lanes, the constant stage-1 sum bit, the port close on a short
reset) were read against the specification before the second freeze, by
a reader who did not write them. The reader ran the unit benches, the ten
bench runs and two more backpressure seeds, the four-state check, SAT
proofs of the removed multiplier bits and of the lane adders, a random
comparison of the new sequencer against the old one, and directed tests
of its own. Synthesis, gate-level simulation and a sweep of fabric resets
against window accesses were not part of the review. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R4-1
     - Writes that the access rules refuse (section 4.2 of the
       specification) completed with OKAY: ``WIN_CMD`` values 0 and 3,
       a ``SEG[t]`` field of 5, which was then stored, and writes to the
       five read-only core registers. The fault predates 2abdc89, and the
       bench wrote read-only registers without checking the response.
     - high
     - The core register decode refuses writes to read-only registers,
       segment fields above 4 and window commands other than 1 and 2.
     - ``register_access_tb`` (``tests/unit/run_core.sh``), which failed
       with 8 errors before the fix
   * - R4-2
     - After a core reset at the minimum width, at one parity of
       ``clk_fabric``, ``STATUS.CORE_RESET`` rises in the same core cycle
       in which the sequencer leaves reset. The engine stayed disabled in
       all 48 pulses that reset the core, with zero cycles of margin in
       24 of them.
     - medium
     - No fix. The rule holds. An added register on the path from the
       port close to the enable sample would break it, and the test
       below would show it.
     - ``reset_restart_tb`` (``tests/unit/run_core.sh``): 60 pulses of 3
       to 10.5 ns at 10 phases and both parities with the engine enabled;
       it failed with 38 errors on the reset synchronizer before 2abdc89
   * - R4-3
     - With ``sv_valid`` unknown while ``sv_ready`` is high, the
       sequencer's mode, phase and index go unknown in four-state
       simulation, where the old code fell back to the no-start branch.
     - low
     - No fix. Two-state behaviour is unchanged, and the four-state
       check drives ``sv_valid`` low through reset.
     - ``tests/xstate/run.py``
   * - R4-4
     - The README gave the old history latency (21 cycles) and the old
       state of ``axi_regs_tb``.
     - low
     - The README was brought up to date.
     - this document and the README

5. Review of the write-data enable change
=========================================

Commit d91d479 loads the coefficient write-data register while a rebuild
write waits on ``sm_ready``, so that the register's clock-gate enable no
longer depends on that port. The change was read against the
specification by a reader who did not write it. The reader ran the
arithmetic and core unit benches, the four-state check, and a monitor of
every SRAM write and every link transfer on the changed and the unchanged
RTL under backpressure of 30, 70 and 90%, core resets at beats 100, 121
and 200, and the workload. The traces were equal in all seven cases, while
the changed RTL made more write-data loads (for example 1,612 against
1,372). The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R5-1
     - The comment over the write-data registers still said that they
       load only for a write, and the rebuild unit's port connection
       broke the column alignment.
     - low
     - Comment rewritten and the instance realigned.
     - this document
   * - R5-2
     - ``sm_ready`` still reaches a clock-gate enable through
       ``link_load`` into ``u_rebuild.u_link_gate``, about three logic
       levels. Its slack was not shown by the review.
     - low
     - No RTL change. The link gate sits by the matrix pins, and the
       slack of its enable is read in the run records.
     - R023 (commit c8f6100): +0.553 ns from ``sm_ready`` to the gate's
       enable on sign-off's slow-corner extraction (R023 record, section 3)

6. Sign-off of the frozen RTL
=============================

The RTL of commit 1dd447b is laid out and signed off in R034, one
``make signoff`` of commit 0346842 from a clean clone. Its release run at
commit 00003e2 reads SIGNOFF PASS (30 passed, setup +0.062 ns, hold
+0.051 ns, gate-level simulation and the bench among them; R034
record). The findings of sections 1 to 5 whose last column names sign-off
timing, the bench runs or gate-level simulation are covered by that run's
passing groups. The project's tree check passes on R034's database,
0.373 ns at the slow corner on the corner's own extraction (limit
0.40 ns).
