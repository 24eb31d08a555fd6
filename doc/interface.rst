STAP receiver interface
=======================

This is what you see at the ports and registers of ``stap``. The function
behind them and the number formats are in the *STAP receiver specification*.
It describes release 1.5, which is release 1.4 with a shorter AHB
response, and release 1.4 is release 1.3 rated for a 160 MHz core clock.
Release 1.2 added the overrun interrupt (bit 8 of ``IRQ_STATUS`` and
``IRQ_ENABLE``) to release 1.1, and release 1.3 is a new layout of release
1.2's function with lower power. Releases 1.2 to 1.5 have the same ports,
registers and behaviour at the ports, counted in core clock cycles, and
release 1.5 ends most AHB transfers one or two ``fabric_clk`` cycles sooner
(section AHB transfers). Firmware written for release 1.2 runs unchanged on
release 1.5. Release 1.5.1 is release 1.5 in a new layout, with a fixed
order of the two clocks in scan test (*Integration notes*, section Timing
in shift and mbist), and nothing at these ports and registers differs. Releases 1.4 and 1.5 also run in the 144 MHz grade, and where
a delay in nanoseconds depends on the grade, this text gives both.

Ports
-----

=====================  =====  ======  ============  ==========================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  ==========================================
``core_clk``           in     1                     core clock, 160 MHz (144 MHz in the slower grade)
``core_rst_n``         in     1       async         core reset, active low
``fabric_clk``         in     1                     AHB clock, 48 MHz
``fabric_rst_n``       in     1       async         AHB reset, active low
``sample_valid``       in     1       core_clk      a sample is on ``sample_data``
``sample_data``        in     112     core_clk      element e: I in 16e+7..16e, Q in 16e+15..16e+8
``epoch``              in     1       core_clk      latch the code and carrier phases
``hsel``               in     1       fabric_clk    AHB-Lite slave select
``haddr``              in     16      fabric_clk    byte address
``htrans``             in     2       fabric_clk    transfer type
``hwrite``             in     1       fabric_clk    write
``hsize``              in     3       fabric_clk    transfer size, only 2 (word) is legal
``hwdata``             in     32      fabric_clk    write data
``hready``             in     1       fabric_clk    bus ready
``hrdata``             out    32      fabric_clk    read data
``hreadyout``          out    1       fabric_clk    slave ready
``hresp``              out    1       fabric_clk    1 for ERROR
``irq``                out    1       fabric_clk    interrupt, level, active high
``test_mode``          in     1       static        scan test
``scan_en``            in     1       timed         scan shift enable
``scan_in``            in     8       shift         scan chain inputs
``scan_out``           out    8       shift         scan chain outputs
``mbist_mode``         in     1       static        memory BIST
``mbist_done``         out    1       core_clk      BIST finished
``mbist_fail``         out    1       core_clk      BIST found a fault
=====================  =====  ======  ============  ==========================================

AHB transfers
-------------

The slave takes a transfer when ``hsel``, ``htrans[1]`` and ``hready`` are
high. It holds ``hreadyout`` low until the core has done the access, which
takes several ``fabric_clk`` cycles, and has one transfer in progress at a
time. In the last cycle of a response, while ``hreadyout`` is high, the
slave takes the next address phase, so you can pipeline transfers as
AHB-Lite allows. Only word transfers are legal. A transfer with ``hsize``
other than 2 ends with the two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then
with ``hreadyout`` high) and changes nothing. ``haddr[1:0]`` are ignored.
A write to a read-only or unused address is ignored, and a read of an unused
address returns 0, both with OKAY.

While the core is not ready every transfer ends with ERROR. The slave sees
the core ready again three to four ``fabric_clk`` edges after ``core_rst_n``
rises, depending on the phase of the two clocks. A transfer whose address
phase ends at the first or second edge gets ERROR, one at the third or
fourth edge can get either response, and one at the fifth or later is
taken. A transfer that waits
for its acknowledgement when the core reset arrives ends with ERROR, unless
``core_rst_n`` falls after the second ``fabric_clk`` edge that follows the
acknowledgement (one edge later on silicon when a first synchronizer stage
misses), in which case it ends OKAY with valid read data or a completed
write. A write that ends with ERROR this way may already have been done by
the core, so firmware must repeat it after the reset.

Response time
~~~~~~~~~~~~~

The time from the ``fabric_clk`` edge that ends the address phase to the
edge that ends the response is set by the core edge at which the transfer
is acknowledged (section Write responses of the *STAP receiver
specification*). The
table gives the cycles measured in RTL simulation with ``fabric_clk`` at
20.833 ns, in the ``workload`` and ``sweep`` runs of the testbench, for
release 1.5 (``make bridge-response`` at commit 47ead56) and release 1.4
(run record *Shortening the AHB response*, at commit f162bde). Your own
address phase and any idle cycles come on top.

==================================  ============  ============  ===============  ===============
Transfer                            1.5, 160 MHz  1.5, 144 MHz  1.4, 160 MHz     1.4, 144 MHz
==================================  ============  ============  ===============  ===============
register read, dump words included  5             5             6 to 7           7
weight window read                  6 to 12       6 to 13       8 to 14          8 to 15
register write                      6             6             7                8
``CARRIER_PHASE`` write             6             6             7                8
``CODE_LENGTH`` write               6             6             7                8
``CODE_PHASE`` write                7             8             7                8
``IRQ_STATUS`` or ``IRQ_ENABLE``    7             8             7                8
write
code word write                     8             8             9                9
==================================  ============  ============  ===============  ===============

Nearly every weight window read takes the shortest time (6.05 cycles on
average in both grades of release 1.5), and the longer ones wait while the
weight engine uses the shadow RAM. ``CODE_PHASE``, ``IRQ_STATUS`` and
``IRQ_ENABLE`` writes are held in the core longer than other writes, so
that the written phase is in use and ``irq`` has followed when the
response ends. Neither run reads the code window, so code reads have no
measured figure. The specification gives 7 to 8 cycles for them from the
edges. The simulated periods give only a few phases of the two clocks,
and the specification's section gives the range over every phase. On silicon a
synchronizer's first stage that misses a toggle adds up to one cycle in
each direction.

Address map
-----------

=================  ==========================================
Address            Contents
=================  ==========================================
0x0000 to 0x00FF   global registers
0x0100 to 0x02FF   link registers, 0x80 a link
0x1000 to 0x1FFF   code RAMs, 0x400 a link, one word a chip word
0x2000 to 0x21FF   shadow weight RAM, read only
=================  ==========================================

Bits outside the fields of the global and link registers read 0, and writes
to them are ignored.

Global registers
~~~~~~~~~~~~~~~~

======  ==================  ====  ===========  ==============================================
Offset  Name                Type  Reset        Fields
======  ==================  ====  ===========  ==============================================
0x000   ``ID``              RO    0x53544150   block identifier
0x004   ``CTRL``            RW    0x00080000   0 enable, 7..4 adapt (link l in bit 4+l), 8 restart (write 1, reads 0), 19..16 m
0x008   ``STATUS``          RW1C  0x00000000   0 init_done (RO), 1 overrun, 2 bf_sat, 11..8 sat (link l in bit 8+l)
0x00C   ``OVERRUN_COUNT``   RO    0            15..0 dropped samples, saturating
0x010   ``P_INIT``          RW    0x00400000   23..0 diagonal of P at initialization
0x014   ``W_START``         RW    0x00004000   15..0 I, 31..16 Q of the start weight
0x018   ``W_START_TAP``     RW    0            4..0 tap that gets ``W_START``
0x01C   ``IRQ_STATUS``      RW1C  0            3..0 dump ready (link l), 7..4 update done (link l), 8 overrun
0x020   ``IRQ_ENABLE``      RW    0            as ``IRQ_STATUS``
0x024   ``CYCLE``           RO    0            free-running core cycle counter
0x028   ``MBIST_STATUS``    RO    0            0 done, 1 fail, 31..16 fail for RAM 0 to 15
======  ==================  ====  ===========  ==============================================

Bit 8 of ``IRQ_STATUS`` and of ``IRQ_ENABLE`` is the overrun interrupt of
releases 1.2 to 1.5. Release 1.1 reads it as 0 and ignores writes to it.
``IRQ_STATUS`` bit 8 is set in the cycle of every dropped sample, by the
event that sets ``STATUS.overrun`` and counts ``OVERRUN_COUNT``, and it is
still set once the count has saturated. Writing 1 clears it.
``STATUS.overrun`` and ``OVERRUN_COUNT`` work as in release 1.1, and a clear
of one overrun bit leaves the other unchanged. The core reset clears both
bits.

Link registers
~~~~~~~~~~~~~~

Link *l* starts at ``0x100 + 0x80 l``.

======  ========================  ====  =====  ==========================================
Offset  Name                      Type  Reset  Fields
======  ========================  ====  =====  ==========================================
0x00    ``CARRIER_RATE``          RW    0      phase step per sample
0x04    ``CODE_RATE``             RW    0      chip step per sample, 13.19 format
0x08    ``CODE_LENGTH``           RW    8192   13..0 code length N, 1 to 8,192
0x0C    ``AMPLITUDE``             RW    0      12..0 reference amplitude A
0x10    ``CARRIER_PHASE``         RW    0      live carrier phase; a write sets it
0x14    ``CODE_PHASE``            RW    0      live code phase; a write sets it
0x18    ``EPOCH_CARRIER_PHASE``   RO    0      carrier phase at the last epoch
0x1C    ``EPOCH_CODE_PHASE``      RO    0      code phase at the last epoch
0x20    ``DUMP_EI``               RO    0      early accumulator, I
0x24    ``DUMP_EQ``               RO    0      early, Q
0x28    ``DUMP_PI``               RO    0      prompt, I
0x2C    ``DUMP_PQ``               RO    0      prompt, Q
0x30    ``DUMP_LI``               RO    0      late, I
0x34    ``DUMP_LQ``               RO    0      late, Q
0x38    ``DUMP_COUNT``            RO    0      15..0 dumps since reset
0x3C    ``UPDATE_COUNT``          RO    0      15..0 shadow changes, odd while changing
0x40    ``SNAP_CYCLE``            RO    0      ``CYCLE`` at the last snapshot
0x44    ``SWAP_CYCLE``            RO    0      ``CYCLE`` at the last swap of this link
======  ========================  ====  =====  ==========================================

Write ``CODE_PHASE`` with a chip number below ``CODE_LENGTH``, and write it
again after you shorten the code below the current chip. A larger chip
number gives chips from beyond the code and a wrap at every take until the
phase is back below the length (section Code length and phase of the *STAP receiver specification*).

Code and weight windows
~~~~~~~~~~~~~~~~~~~~~~~

Code word *c* of link *l* is at ``0x1000 + 0x400 l + 4c`` and holds chips
``32c`` to ``32c + 31``, chip ``32c + b`` in bit *b*. Weight word *w* of the
shadow RAM is at ``0x2000 + 8w`` (bits 31..0) and ``0x2000 + 8w + 4`` (bits
63..32).

Interrupt
---------

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. The
level passes four registers on its way to the port: the ``IRQ_STATUS`` bit
and a level register on ``core_clk``, then a two-stage synchronizer and the
output register on ``fabric_clk``. Each event sets its bit one core edge
after the edge of the event, because the event is first registered as a
one-cycle pulse:

================  ============================================  ====================
Bit               Event and its edge                            Bit sets at
================  ============================================  ====================
3..0 dump ready   take at edge 50 at which the link's code      edge 51
                  wraps
7..4 update done  swap, at edge 1 of the first sample that      edge 2
                  uses the link's new weights
8 overrun         dropped sample, at its edge 0                 edge 1
================  ============================================  ====================

A firmware write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` changes the register at
edge 5 of the write (section Phase writes of the *STAP receiver
specification* counts these edges).

Counted from the core edge at which the bit changes, the level register
follows one core period later (6.25 ns at 160 MHz, 6.944 ns at 144 MHz). The
first synchronizer stage samples the level at the next ``fabric_clk`` edge,
which comes more than 0 and at most one fabric period (20.833 ns) later,
depending on the phase of the two clocks, and ``irq`` changes two fabric
edges after that. A ``fabric_clk`` edge inside the first stage's setup and
hold window can miss the change, and the next edge, one fabric period later,
takes it. The delay is the same for every bit, for a set and for a clear,
and for a change of ``IRQ_ENABLE``:

=============================  ========================  ==================  ========  ========
Counted from the core edge of  Case                      Cycles              144 MHz   160 MHz
=============================  ========================  ==================  ========  ========
the change of bit or enable    least                     2 fabric + 1 core   48.6 ns   47.9 ns
the change of bit or enable    most                      3 fabric + 1 core   69.4 ns   68.8 ns
the change of bit or enable    most, first stage misses  4 fabric + 1 core   90.3 ns   89.6 ns
the event                      least                     2 fabric + 2 core   55.6 ns   54.2 ns
the event                      most                      3 fabric + 2 core   76.4 ns   75.0 ns
the event                      most, first stage misses  4 fabric + 2 core   97.2 ns   95.8 ns
=============================  ========================  ==================  ========  ========

The least delay is two fabric periods (41.7 ns) and one core period, and
each further case adds one fabric period. Simulation has no setup window,
so a bench sees at most the second case. The ``overrun_irq`` bench run
measures the delay from ``IRQ_STATUS`` bit 8 at several phases of the clocks
and prints the range it saw ("irq delay: ... fabric cycles after IRQ_STATUS
bit 8 sets"). It checks 2 to 3 fabric cycles from the level register, which
is the same range one core period later.

After you clear a bit or change ``IRQ_ENABLE``, ``irq`` has followed before
the response of your write ends. The core acknowledges these two writes at
edge 10, four core periods after the level register changes at edge 6
(25.0 ns at 160 MHz, 27.8 ns at 144 MHz). That is longer than a
``fabric_clk`` period, so the first stage of the ``irq`` synchronizer has
sampled the new level at least one ``fabric_clk`` edge before the first
stage of the acknowledgement takes its toggle. The acknowledgement then
crosses three ``fabric_clk`` stages, one more than the level, and ``irq``
changes at least one edge before the response ends, even when the first
stage of the ``irq`` synchronizer misses the change. An interrupt handler
that clears its bits therefore finds ``irq`` low when the write completes,
unless another enabled bit is set. The extra bench's ``irq_follow``
test checks this at both grades.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x53544150 in releases 1.1 to 1.5, and the block has no
revision field. Probe bit 8 of ``IRQ_ENABLE`` to find out whether the block
has the overrun interrupt:

1. Write 0x100 to ``IRQ_STATUS``, which clears bit 8 alone.
2. Write your current enables to ``IRQ_ENABLE`` with bit 8 set.
3. Read ``IRQ_ENABLE``. Bit 8 reads 1 on releases 1.2 to 1.5 and 0 on
   release 1.1.
4. Write your enables back to ``IRQ_ENABLE``.

The probe does not tell releases 1.2 to 1.5 apart, because their
register maps and reset values are the same, and nothing that firmware
reads differs between them.

The probe changes none of bits 7..0, and bit 8 of ``IRQ_STATUS`` is clear
when its enable is set, so the probe raises no interrupt of its own. A
sample dropped between steps 1 and 4 sets bit 8 again and raises
``irq`` until step 4. Run the probe before the sample stream starts, or
with ``irq`` masked in your interrupt controller, and clear ``IRQ_STATUS``
bit 8 before you enable it for use.

Where requests meet
-------------------

Two requests can reach one register, RAM or piece of state in the same
cycle. The table gives what you see in each case and the bench run whose log
shows it, with the message to look for.

Where a firmware transfer meets an event of the hardware (a take, an epoch,
a dump or an update), the order is free while the transfer is in progress.
An event at or before the ``fabric_clk`` edge that ends the address phase
always acts first, and one after the edge that ends the response always
acts second. The core reads or writes a register in one cycle, so a read
returns the whole value from before or after a change, never a mix.

==================================  =================================================  ===========================================
Meeting                             Outcome                                            Bench run and message
==================================  =================================================  ===========================================
``CODE_PHASE`` written near a take  If the take acts first, it uses the old phase and  ``meetings``, "code phase write meets a
                                    chips and makes its wrap and dump, and the         take"
                                    written value then replaces its advance. If the
                                    write acts first, the take starts from the
                                    written phase, as every take at edge 16 of the
                                    write or later does (section Phase writes of
                                    the specification).
``CARRIER_PHASE`` written near a    If the take acts first, its advance is lost and    ``meetings``, "carrier phase write meets
take                                the phase holds the written value. Otherwise the   a take"
                                    take advances the written phase, as every take at
                                    edge 7 of the write or later does.
``CARRIER_RATE`` or ``CODE_RATE``   Each take uses the whole old rate or the whole     ``meetings``, "rate write meets a take"
written while the link takes        new one.
samples
``CODE_LENGTH`` written near a      The take uses the old length for its chips and     ``registers``, "length writes near a
take                                its wrap, or the new length for both.              take" (the new length is checked from 10
                                                                                       core cycles after the response)
Code word written or read while     The correlator's reads go first, and the firmware  ``meetings``, "code word write meets a
its correlator reads the code RAM   access is done in the next free cycle, so the      take", and ``registers``, "code RAMs
                                    transfer takes a few cycles longer. A take during  while the correlators run"
                                    a write uses the old chips or the new ones.
``AMPLITUDE`` written near the      The update's reference is formed from the old      ``meetings``, "AMPLITUDE write meets the
take that gives an update its       amplitude or from the new one.                     reference take"
reference
``epoch`` in the cycle of a take    The copy at edge t + 2 holds every take up to      ``workload``, "FIGURE latency_cycles 50"
                                    edge t + 1. With the take at edge 50, an epoch     and "FIGURE latency_spread_cycles 0"
                                    sampled at edge 49 or later sees the new phase.
``epoch`` at a sample that swaps    No interaction, because the epoch copies only      ``workload``, the same figures, which
the weights                         phases.                                            include epochs at swap samples
``epoch`` while you read            The read returns the old copy or the new one. An   ``meetings``, "epoch meets an
``EPOCH_CODE_PHASE``                epoch between your reads of the carrier and code   EPOCH_CODE_PHASE read"
                                    copies gives a pair from two epochs, so read both
                                    well within one epoch interval.
``epoch`` while you write           The copy holds the old phase or the written one.   ``meetings``, "epoch meets a CODE_PHASE
``CODE_PHASE``                      A copy at edge 16 of the write or later holds the  write"
                                    written phase.
``epoch`` while you write           The copy holds the old phase or the written one.   ``meetings``, "epoch meets a CARRIER_PHASE
``CARRIER_PHASE``                   A copy at edge 7 of the write or later holds the   write"
                                    written phase.
Shadow weight read while the        The engine goes first and the read waits. A sweep  ``sweep``, "straddles the first shadow
engine writes the shadow RAM or     of the shadow can mix old and new weights, so      write" and "straddles the copy after
the RAMs swap                       read ``UPDATE_COUNT`` before and after it.         the swap", each rejected
Shadow weight read while an         The initialization goes first, and the read        ``meetings``, "shadow weight read meets
initialization writes the start     returns the new start weight.                      the initialization"
weights
``CTRL.restart`` during an update   The update is abandoned and never swaps. After     ``meetings``, "restart meets an update"
                                    the initialization both weight RAMs hold the
                                    start weights, ``UPDATE_COUNT`` of every link is
                                    0 and the next update is link 0's. A sweep that
                                    spans a restart can read 0 before and after, so
                                    do not sweep while you restart the engine.
``P_INIT``, ``W_START`` or          The values are taken at the next initialization.   ``meetings``, "start values written
``W_START_TAP`` written during an   The one in progress keeps those it started with.   during the initialization" and "start
update or an initialization                                                            values at the next initialization"
``CTRL.m`` written during an        The update keeps the m it started with, and the    ``meetings``, "CTRL write meets an
update                              next one uses the new value.                       update"
``CTRL.enable`` cleared during an   The update runs to its end, with its swap 21       ``meetings``, "CTRL write meets an
update                              samples after the snapshot and its copy, as for a  update"
                                    cleared ``CTRL.adapt`` bit.
A link's ``CTRL.adapt`` bit         The update runs to its end, with its swap 21       ``meetings``, "adapt bit cleared during an
cleared during its update           samples after the snapshot and its copy, so        update"
                                    ``UPDATE_COUNT`` rises by 2. The bit is read only
                                    when a slot starts, so the link's later slots are
                                    idle.
Dump while you read the dump        The six words change together at the wrap. A       ``meetings``, "dump meets a read of the
words                               sequence of reads that a dump overtakes mixes two  dump words"
                                    dumps, so read ``DUMP_COUNT`` before and after
                                    the six words.
``SNAP_CYCLE`` or ``SWAP_CYCLE``    The read returns the whole old value or the whole  ``meetings``, "SNAP_CYCLE or SWAP_CYCLE
read during an update               new one. ``SNAP_CYCLE`` loads at edge 1 of the     read meets an update"
                                    snapshot sample and ``SWAP_CYCLE`` at edge 1 of
                                    the first sample that uses the new weights.
``STATUS`` bit set by hardware in   The bit stays set.                                 ``overrun``, "STATUS.overrun cleared
the cycle that you clear it                                                            while samples are dropped"
``IRQ_STATUS`` bit set by a dump    The bit stays set. A dump after the response of    ``meetings``, "dump meets an IRQ_STATUS
or update in the cycle that you     your clear always sets it again.                   clear"
clear it
``IRQ_STATUS`` bit 8 set by a       The bit stays set, as ``STATUS.overrun`` does.     ``overrun_irq``, "drop meets an IRQ_STATUS
dropped sample in the cycle that                                                       clear"
you clear it
A sample during a core reset        Ignored, as are samples at edges 0 and 1 after     ``overrun``, "samples during a core
                                    the reset (section Sample input and tap line of    reset"
                                    the specification).
A sample during the start-up        Accepted into the tap line, and its beam outputs   ``meetings``, "sample meets the
initialization                      are 0.                                             initialization"
A transfer during a core reset, or  ERROR, and nothing is written.                     ``resets``, "writes taken at edge", and
at the first or second                                                                 ``random_resets``
``fabric_clk`` edge after it ends
A transfer that waits for its       ERROR, or OKAY when ``core_rst_n`` falls late      ``resets``, "core reset in each cycle of
acknowledgement when the core       enough after the acknowledgement (section AHB      a transfer" and "ended OKAY and"
reset arrives                       transfers). A write that ends with ERROR may have
                                    been done, so repeat it after the reset.
A transfer during a fabric reset,   Not seen: the slave's own reset synchronizer       ``resets``, "writes during and right
or at the first or second edge      still holds it, and ``hreadyout`` stays high.      after the resets"
after ``fabric_rst_n`` rises
A transfer at the third or fourth   ERROR, because the slave has not yet seen the      ``resets``, "writes during and right
edge after ``fabric_rst_n`` rises   core's ready level again. OKAY from the fifth.     after the resets"
Code RAM or weight window access    Acknowledged without touching the RAM. Read data   ``mbist``, "memory BIST running"
in ``mbist`` mode                   is undefined.
==================================  =================================================  ===========================================
