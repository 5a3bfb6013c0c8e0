..
   ==========================================================================
   interface.rst : ports, link beats, registers and memory maps
   ==========================================================================

=================================
xfmr_engine interface
=================================

1. Overview
===========

``xfmr_engine`` updates the Norton equivalents of up to 16 saturating
three-phase transformers once per simulation step. For every transformer
and step it takes six terminal voltages from the network solver, integrates
the three limb fluxes, returns six history currents and, when a limb moves
to another segment of its magnetizing curve, rebuilds the transformer's
Norton matrix and sends it to the solver. This document defines what is
seen at the ports and in the registers, fully enough to verify the block
from it. The arithmetic is given in section 5 and is bit-exact.

Terminals are numbered 0 to 5. Terminals 0, 1 and 2 are phases a, b and c
of winding 1, terminals 3, 4 and 5 are phases a, b and c of winding 2.
Limb ``k`` (0 to 2) carries the flux linked by terminal ``k``.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. They enter and leave on
the top edge of the block, as do the register ports.

=================  ===  =====  =================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================
``clk_core``       in   1      Core clock, 142 MHz
``clk_fabric``     in   1      Register clock, 71 MHz, ``clk_core`` divided by
                                two, rising edges aligned with ``clk_core``
``rst_core_n``     in   1      Core domain reset, active low, asynchronous
``rst_fabric_n``   in   1      Fabric domain reset, active low, asynchronous
``test_mode``      in   1      Test mode, 0 in functional operation
``scan_en``        in   1      Scan shift enable
``scan_in``        in   8      Scan chain inputs
``scan_out``       out  8      Scan chain outputs
=================  ===  =====  =================================================

Chains 0 to 6 hold ``clk_core`` flip-flops and chain 7 holds ``clk_fabric``
flip-flops. The RTL ties ``scan_out`` low. The chains are stitched in the
layout flow. In shift mode both clock ports run at 20 MHz, and ``test_mode``
holds the logic resets inactive and the SRAM enables low.

2.2 Solver links
----------------

The three solver links are 64-bit valid/ready interfaces on ``clk_core``.
The link ports are listed below.

==================  ===  =====  ==================================================
Port                Dir  Width  Description
==================  ===  =====  ==================================================
``sv_data``         in   64     Voltage beat
``sv_valid``        in   1      Voltage beat valid
``sv_ready``        out  1      Voltage beat accepted
``sv_index``        in   4      Transformer index of the beat
``sv_first``        in   1      Beat belongs to the first transformer of a step
``sh_data``         out  64     History current beat
``sh_valid``        out  1      History current beat valid
``sh_ready``        in   1      History current beat accepted
``sh_index``        out  4      Transformer index of the beat
``sh_beat``         out  2      Beat number, 0 to 2
``sm_data``         out  64     Norton matrix beat
``sm_valid``        out  1      Norton matrix beat valid
``sm_ready``        in   1      Norton matrix beat accepted
``sm_index``        out  4      Transformer index of the beat
``sm_beat``         out  4      Beat number, 0 to 8
==================  ===  =====  ==================================================

A beat is transferred on a rising edge of ``clk_core`` at which valid and
ready are both high. Once valid is raised it stays high, with data and
sideband unchanged, until the beat is transferred. The only exception is a
core reset, which drops ``sh_valid`` and ``sm_valid`` and discards the beats not
yet sent (section 3.4). Every output of the three
links, ``sv_ready`` included, is driven directly by a flip-flop.

A transformer's voltages arrive as three beats. Beat ``b`` carries terminal
voltage ``2b`` in ``sv_data[31:0]`` and terminal voltage ``2b+1`` in
``sv_data[63:32]``. Its history currents leave in the same packing, as three
beats with ``sh_beat`` equal to ``b``. A Norton matrix leaves as nine beats.
Beat ``b`` of the matrix carries entries ``4b`` to ``4b+3`` of the column-major
order of section 5.1, entry ``4b+i`` in ``sm_data[16i+15:16i]``.

Within a step the transformers are served in index order 0 to ``N-1``, where
``N`` is ``CTRL.LAST + 1``. The engine expects ``sv_index`` to equal the
transformer being received and ``sv_first`` to be high exactly on the beats of
transformer 0. A beat that differs sets ``STATUS.SEQ_ERR`` and is otherwise
processed as the expected transformer.

2.3 Register access
-------------------

The register interface is an AXI4-Lite slave on ``clk_fabric`` with 12-bit
addresses and 32-bit data. The ports are listed below.

===================  ===  =====  ===============================
Port                 Dir  Width  Description
===================  ===  =====  ===============================
``s_axi_awaddr``     in   12     Write address
``s_axi_awvalid``    in   1      Write address valid
``s_axi_awready``    out  1      Write address ready
``s_axi_wdata``      in   32     Write data
``s_axi_wstrb``      in   4      Write strobes
``s_axi_wvalid``     in   1      Write data valid
``s_axi_wready``     out  1      Write data ready
``s_axi_bresp``      out  2      Write response
``s_axi_bvalid``     out  1      Write response valid
``s_axi_bready``     in   1      Write response ready
``s_axi_araddr``     in   12     Read address
``s_axi_arvalid``    in   1      Read address valid
``s_axi_arready``    out  1      Read address ready
``s_axi_rdata``      out  32     Read data
``s_axi_rresp``      out  2      Read response
``s_axi_rvalid``     out  1      Read response valid
``s_axi_rready``     in   1      Read response ready
===================  ===  =====  ===============================

Every AXI output is driven directly by a flip-flop. The slave handles one
access at a time. An access lasts until its response handshake, and no other
access is accepted before then. When a write (address and data) and
a read are both waiting, the write is served first, so a read of the register
just written returns the new value. A write with ``s_axi_wstrb`` other than
``4'hF`` completes with SLVERR and changes nothing. An access to an address
that section 4 does not list completes with SLVERR. A read that completes
with SLVERR returns zero. Address bits 1 and 0 are ignored.

3. Operation
============

3.1 Steps
---------

The host loads the memories through the window of section 4.3, sets the
segment registers and the active-bank bits, and sets ``CTRL.ENABLE``. A step
then runs as follows.

1. The engine raises ``sv_ready`` and receives the voltages of transformers 0
   to ``N-1``.
2. For each transformer it integrates the limb fluxes, finds their segments
   and returns three history current beats.
3. When the last state word of the step is written, the step drains. If any
   transformer is pending (section 5.5), one rebuild runs and its nine matrix
   beats are sent. Once that word is written, neither the rebuild nor the
   boundary of a step without a rebuild waits for history beats that
   ``sh_ready`` still holds, so matrix beats, that boundary and a fall of
   ``STATUS.BUSY`` can come before the step's last history beat is
   transferred. After a rebuild the boundary waits until the held beats
   are transferred. A stall before that word holds the step (section 3.3).
4. At the step boundary the state memories swap roles, the rebuilt
   transformer's active-bank bit flips, ``STEP_COUNT`` increments, and the
   engine samples ``CTRL`` for the next step.

``sv_ready`` stays low from the acceptance of the last voltage beat of a step
until the step boundary. The configuration (``ENABLE`` and ``LAST``) is
sampled while the engine is idle and in every cycle after a step boundary
until the first voltage beat of the next step is transferred. Clearing
``ENABLE`` therefore stops the engine at the end of the current step, or at
once if the next step has not received a beat. Setting it again before the
end of the current step lets the engine continue. While a stall (section 3.3)
holds the engine, no voltage beat is taken and the configuration is sampled
when the stall clears. ``STATUS.BUSY`` is set from the cycle in which the
engine samples ``ENABLE`` as 1 until it stops, at the boundary of its last
step or when it samples ``ENABLE`` as 0 before a step's first beat, so also
while it waits for that beat.

3.2 Throughput and latency
--------------------------

The figures below are defined at the ports, with voltages offered back to
back and ``sh_ready`` and ``sm_ready`` held high.

==========================  ==========================================================  =====
Figure                      Definition                                                  Limit
==========================  ==========================================================  =====
``step_cycles``             clock cycles from the transfer of the first voltage beat     355
                            of one step to that of the next step, 16 transformers,
                            one rebuild in the step
``hist_latency_cycles``     clock cycles from the transfer of a transformer's first       23
                            voltage beat to the transfer of its last history beat
``rebuild_cycles``          clock cycles from the transfer of the step's last history    150
                            beat to the transfer of the rebuilt matrix's last beat
==========================  ==========================================================  =====

A rebuild starts only after the step has drained, so no rebuild stalls a
transformer in flight and none of these figures contains stall cycles when
the ready inputs are held high. Cycles in which ``sh_ready`` or ``sm_ready``
is held low lengthen the figures by the number of stalled cycles.

3.3 Stall
---------

A stall is any of these conditions: ``sh_ready`` low while a history beat is
presented, ``sm_ready`` low while a matrix beat is presented, or a rebuild in
progress. The ready inputs are captured by flip-flops at the ports. In the
next cycle the stall holds every register of the compute pipeline and every
datapath memory enable. The output registers of the links and the history
skid buffer are not held, so a beat transferred in the cycle in which the
stall rises is never presented again. No beat is lost, repeated or reordered
under any pattern of ``sh_ready``, ``sm_ready`` and ``sv_valid``.

A gap in ``sv_valid`` between the beats of a transformer delays its issue.
No product is formed before all three voltage beats of its transformer are
registered, and the flux integration waits the same way. A voltage beat
transferred in the cycle in which the stall takes hold is kept, and the
transformer in flight keeps its own voltages, so the input registers are
double-buffered.

The rebuild unit is not held by the stall. It owns the coefficient and table
memories while it runs, and its matrix beats advance only on a transfer.

3.4 Resets
----------

Each domain has its own reset, which can be asserted alone and at any time.
The reset input is synchronized in both directions, so the logic of a domain
enters and leaves reset only on an edge of its own clock. A power-up asserts
both resets, so ``STATUS.CORE_RESET`` is set after it. The outcome of each
reset alone is given below.

==============  ===================================================================
Reset           Outcome
==============  ===================================================================
Core            Within three ``clk_core`` cycles of ``rst_core_n`` falling,
                ``sv_ready``, ``sh_valid`` and ``sm_valid`` are low. The core
                logic enters reset one cycle later, and on release it leaves
                reset before the handshake outputs can rise, so no link beat is transferred
                into or out of logic that is in reset. The active-bank bits,
                segment registers, pending bits, ping-pong bit, counters and
                ``SEQ_ERR`` are cleared. Memory contents are kept. The fabric side
                sets ``STATUS.CORE_RESET``. While that bit is set the engine stays
                disabled, whatever ``CTRL.ENABLE`` says. AXI accesses that need
                the core side (section 4) complete with SLVERR while the core
                is in reset.
Fabric          Within three ``clk_fabric`` cycles of ``rst_fabric_n`` falling
                every AXI ready and valid output is low. ``CTRL``, ``WIN_ADDR``
                and ``WIN_DATA`` are cleared, and ``WIN_DATA`` reads zero after
                the reset, also when a ``WIN_CMD`` read was in flight.
                ``STATUS.CORE_RESET`` keeps its value. An access that was open is dropped
                without a response, since the master is reset with the fabric.
                The core side stops sampling the fabric registers and finishes the
                current step on the configuration it sampled at the step's start.
                It then samples ``CTRL.ENABLE`` as 0 and stops.
==============  ===================================================================

Memory words written by a step that a core reset interrupts have undefined
contents, so the host reloads the state memories, and writes ``ACTIVE_BANK``
and ``SEG[t]`` again, which the reset cleared, before it restarts. A window
command or a core register write that is in flight when either reset asserts
is either completed or dropped as a whole. This holds for a write offered when
``rst_fabric_n`` falls, whether or not its handshake completed, so the slave
can apply such a write, whole, although the master dropped its valids in
reset. A link beat that a core
reset discards is not sent again.

After ``rst_core_n`` rises, accesses that need the core side complete with
SLVERR and have no effect until the fabric side sees the core out of reset.
That takes at most 8 ``clk_fabric`` cycles. An access accepted in those 8
cycles completes either with SLVERR and no effect or with OKAY and its full
effect. It is never applied in part, twice, or lost. After ``rst_fabric_n``
rises, an access offered from the release on is accepted within 5
``clk_fabric`` cycles, and every access then completes normally.

A reset input must be held low for at least two periods of its own
domain's clock, as listed below. A shorter pulse is either ignored or acts
as a full reset with the outcome given above.

==================  ================  ================
Reset               Clock             Minimum low time
==================  ================  ================
``rst_core_n``      ``clk_core``      14.1 ns
``rst_fabric_n``    ``clk_fabric``    28.2 ns
==================  ================  ================

4. Registers
============

4.1 Register map
----------------

The registers are listed below. Fields not listed read as zero and ignore
writes. "Core" registers live in the ``clk_core`` domain and are reached
through the domain crossing. An access to a core register while the core is
in reset completes with SLVERR.

=======  =================  ======  ======  ========================================================
Offset   Name               Domain  Access  Fields
=======  =================  ======  ======  ========================================================
0x000    ``CTRL``           fabric  RW      [0] ``ENABLE``, [19:16] ``LAST`` (transformers per step
                                            minus one)
0x004    ``STATUS``         core    RO/W1C  [0] ``BUSY`` (RO), [1] ``CORE_RESET`` (W1C, fabric
                                            side), [2] ``SEQ_ERR`` (W1C), [3] ``PINGPONG`` (RO)
0x008    ``STEP_COUNT``     core    RO      Steps completed since reset
0x00C    ``REBUILD_COUNT``  core    RO      Rebuilds completed since reset
0x010    ``DEFER_COUNT``    core    RO      Sum over steps of transformers still pending at the
                                            step boundary
0x014    ``MAX_WAIT``       core    RO      [4:0] longest wait of a rebuilt transformer, in steps
0x018    ``ACTIVE_BANK``    core    RW      [15:0] bit ``t`` set: transformer ``t`` uses bank B
0x01C    ``PENDING``        core    RO      [15:0] pending rebuilds
0x020    ``WIN_ADDR``       fabric  RW      [7:0] word address, [10:8] memory (section 4.3)
0x024    ``WIN_DATA_LO``    fabric  RW      Window data bits 31:0
0x028    ``WIN_DATA_HI``    fabric  RW      Window data bits 63:32
0x02C    ``WIN_CMD``        core    WO      1: write ``WIN_DATA`` to the memory word; 2: read the
                                            memory word into ``WIN_DATA``
0x040    ``SEG[t]``         core    RW      Offset 0x040 + 4t, t = 0 to 15; [2:0] limb 0,
                                            [5:3] limb 1, [8:6] limb 2 segment
=======  =================  ======  ======  ========================================================

``PINGPONG`` 0 means that the next step reads ``u_state0`` and writes
``u_state1``. The counters are 32 bits wide and wrap. When the hardware sets a
W1C bit in the cycle in which the host clears it, the bit stays set. A
``STATUS`` access during a core reset completes with SLVERR like any core
register, ``CORE_RESET`` included.

4.2 Access rules
----------------

A write to ``ACTIVE_BANK``, ``SEG[t]`` or ``WIN_CMD`` while ``STATUS.BUSY`` is
set, or while ``CTRL.ENABLE`` is set, completes with SLVERR and changes
nothing. So do a ``SEG[t]`` write with a field above 4, a ``WIN_CMD`` write whose
32-bit value is other than 1 or 2, and a write to a read-only register. A
read of ``WIN_CMD`` completes with OKAY and returns zero. Reads of core
registers are allowed at any time outside a core reset and return a value
sampled during the access. A step's changes to ``SEG``, ``PENDING``,
``SEQ_ERR``, ``MAX_WAIT``, the counters, ``PINGPONG`` and ``ACTIVE_BANK``
take effect between its first voltage beat and its boundary, and the
boundary comes before ``sv_ready`` rises for the next step or ``BUSY`` falls. A write of ``STATUS`` clears
each W1C bit written as 1. A core register access returns its response after
the core side has completed it, so a ``WIN_CMD`` read is complete, with
``WIN_DATA`` updated, when its write response arrives.

The host window and the running engine never meet on a memory, because the
window is refused while the engine is busy or enabled. The rebuild and the
datapath never meet on a memory either, because the rebuild runs only after
the step has drained.

4.3 Memory window
-----------------

``WIN_ADDR[10:8]`` selects one of the eight memories as listed below. The
window moves one 64-bit word.

======  =============  ==================================
Select  Instance       Content
======  =============  ==================================
0       ``u_coef_a0``  Bank A, word bits 63:0
1       ``u_coef_a1``  Bank A, word bits 127:64
2       ``u_coef_b0``  Bank B, word bits 63:0
3       ``u_coef_b1``  Bank B, word bits 127:64
4       ``u_mag0``     Magnetizing tables, bits 63:0
5       ``u_mag1``     Magnetizing tables, bits 127:64
6       ``u_state0``   State, ping
7       ``u_state1``   State, pong
======  =============  ==================================

Transformer ``t`` owns words ``16t`` to ``16t+15`` of every memory. The word
maps within those 16 words follow. Unused words and bits are ignored.

Coefficient banks, 128-bit words:

=====  ===================================================================
Word   Content
=====  ===================================================================
0-4    Norton matrix ``G``, entry ``n`` (column-major, ``n = 6c + r``) in
       word ``n/8``, bits ``[16(n%8)+15 : 16(n%8)]``
5-12   Leakage entries ``e`` = 0 to 62 in word ``5 + e/8``, bits
       ``[16(e%8)+15 : 16(e%8)]``
=====  ===================================================================

Leakage entry ``e`` is ``Ytt[r][c]`` for ``e = 6c + r`` (0 to 35),
``Ytc[r][k]`` for ``e = 36 + 6k + r`` (36 to 53) and ``Ycc[k][m]`` for
``e = 54 + 3m + k`` (54 to 62). ``Ytc`` couples terminal ``r`` to core node
``k``. The leakage entries must be equal in both banks.

Magnetizing tables, 128-bit words:

=====  ===================================================================
Word   Content
=====  ===================================================================
0-2    Limb ``k = word``: breakpoints ``b[k][j]``, j = 0 to 3, in bits
       ``[32j+31 : 32j]``
3-7    Segment ``s = word - 3``: offset ``o[k][s]`` of limb ``k`` in bits
       ``[32k+31 : 32k]``
8-10   Limb ``k = word - 8``: conductance ``g[k][s]``, s = 0 to 4, in bits
       ``[16s+15 : 16s]``
=====  ===================================================================

State memories, 64-bit words:

=====  ===================================================================
Word   Content
=====  ===================================================================
0-2    Terminal voltages of the step, word ``b`` holds ``v[2b]`` in bits
       31:0 and ``v[2b+1]`` in bits 63:32
3-5    History currents, word ``3+b`` holds ``h[2b]`` and ``h[2b+1]``
6-7    Fluxes, the 128-bit value ``{8'b0, λ2, λ1, λ0}``, word 6 holding
       bits 63:0
=====  ===================================================================

A step reads the words of the previous step from one state memory and writes
the new words to the other. A transformer beyond ``N`` is not served and its
words are kept. When it is served again it reads the memory that the step
reads, so after an odd number of steps without it the host copies its latest
words there before it raises ``LAST``.

5. Arithmetic
=============

5.1 Formats and rounding
------------------------

The number formats are listed below.

===================  ======  =============  ====================================
Quantity             Width   Fraction bits  Note
===================  ======  =============  ====================================
Voltage, current     32      24             per unit, two's complement
Conductance          16      14             per unit
Flux                 40      24             scaled by 2/Δt
Breakpoint           32      16             same scaling as flux
Pivot reciprocal     32      16             section 5.4
===================  ======  =============  ====================================

``rnd(x, s)`` divides the integer ``x`` by ``2^s`` and rounds half away from
zero. ``sat(x, w)`` clamps ``x`` to the range of a ``w``-bit signed integer.
Quotients truncate toward zero.

5.2 History currents
--------------------

For each transformer and step, with ``v`` the new voltages, ``h`` the history
currents of the previous step and ``G`` the active Norton matrix:

.. code-block:: text

   p[r][c] = sat(rnd(G[r][c] * v[c], 13), 32)
   h'[r]   = sat(h[r] + p[r][0] + ... + p[r][5] + d[r], 32)

``d[r]`` is the offset step of limb ``r`` (section 5.3) for r = 0 to 2 and zero
otherwise. The shift of 13, not 14, folds the factor 2 of the trapezoidal
history term into the product. The sum is formed at full width and saturated
once, so the result does not depend on how the products are spread over the
lanes.

5.3 Flux and segments
---------------------

For limb ``k``, with ``v_prev`` the voltages of the previous step:

.. code-block:: text

   λ'[k]   = sat(λ[k] + v[k] + v_prev[k], 40)
   seg'[k] = number of j in 0..3 with (λ'[k] >>> 8) >= b[k][j]
   d[k]    = sat(o[k][seg'[k]] - o[k][seg[k]], 32)

``>>>`` is an arithmetic shift. Flux, breakpoints, offsets and conductances
are two's complement like the other quantities. The breakpoints need not be
ascending; the
count is taken as written. A transformer whose ``seg'`` differs from ``seg`` in
any limb is marked pending, and its segment registers take ``seg'``.

5.4 Rebuild
-----------

A rebuild of transformer ``t`` forms the 9 x 9 conductance matrix ``M`` of its
six terminals and three core nodes (rows 6 to 8), with ``g[k] = g[k][seg[k]]``
at the segments current at the rebuild's start:

.. code-block:: text

   M[r][c]     = Ytt[r][c]
   M[r][6+k]   = Ytc[r][k]
   M[6+k][c]   = Ytc[c][k]
   M[6+k][6+m] = sat(Ycc[k][m] + (k == m ? g[k] : 0), 16)

The leakage entries are read from the bank that the transformer uses. It
then eliminates the core nodes in the order 6, 7, 8. For pivot ``p``, with
``R`` the set of rows not yet eliminated and not ``p``:

.. code-block:: text

   q    = M[p][p] != 0 ? trunc(2^30 / M[p][p]) : 2^31 - 1
   u[j] = sat(rnd(M[p][j] * q, 16), 16)                 for j in R
   M[i][j] = sat(M[i][j] - rnd(M[i][p] * u[j], 14), 16)  for i, j in R

``q`` is the pivot reciprocal with 16 fraction bits. It is 32 bits wide, which
holds the reciprocal of the smallest pivot, one LSB. All values of ``u`` are
computed from the matrix before the update. The new Norton matrix is
``G = M[0..5][0..5]``. It is written to words 0 to 4 of the bank that the
transformer does not use, bits 127:64 of word 4 as zero, and sent on the
matrix link.

5.5 Rebuild order
-----------------

At most one rebuild runs in a step, after the step has drained. It serves the
pending transformer that comes first in the order ``last+1``, ``last+2``, and
so on modulo 16, where ``last`` is the transformer rebuilt last (15 after
reset). Its pending bit is cleared. At the step boundary its active-bank bit
flips, so its new matrix is used from the next step. ``DEFER_COUNT`` adds the
number of transformers still pending at the boundary. The wait of a
transformer is the number of step boundaries between the step in which it
was first marked pending and the step in which it is rebuilt. A transformer
marked again while pending keeps its first mark. ``MAX_WAIT`` keeps the
largest wait, saturating at 31. The rotating order bounds the wait to 15
steps.
