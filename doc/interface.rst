STAP receiver interface
=======================

This is what you see at the ports and registers of ``stap``. The function
behind them and the number formats are in :doc:`spec`.

Ports
-----

=====================  =====  ======  ============  ==========================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  ==========================================
``core_clk``           in     1                     core clock, 144 MHz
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
takes several ``fabric_clk`` cycles, and takes one transfer at a time. Only
word transfers are legal. A transfer with ``hsize`` other than 2 ends with
the two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then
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
the core had already sent the acknowledgement, in which case it ends OKAY
with valid read data or a completed write. A write that ends with ERROR
this way may already have been done by the core, so firmware must repeat
it after the reset.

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
0x01C   ``IRQ_STATUS``      RW1C  0            3..0 dump ready (link l), 7..4 update done (link l)
0x020   ``IRQ_ENABLE``      RW    0            as ``IRQ_STATUS``
0x024   ``CYCLE``           RO    0            free-running core cycle counter
0x028   ``MBIST_STATUS``    RO    0            0 done, 1 fail, 31..16 fail for RAM 0 to 15
======  ==================  ====  ===========  ==============================================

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

Code and weight windows
~~~~~~~~~~~~~~~~~~~~~~~

Code word *c* of link *l* is at ``0x1000 + 0x400 l + 4c`` and holds chips
``32c`` to ``32c + 31``, chip ``32c + b`` in bit *b*. Weight word *w* of the
shadow RAM is at ``0x2000 + 8w`` (bits 31..0) and ``0x2000 + 8w + 4`` (bits
63..32).

Interrupt
---------

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. The level
is formed in the core domain, passes a two-stage synchronizer and a register
on ``fabric_clk``, and so follows a change by two to three ``fabric_clk``
cycles.

Where requests meet
-------------------

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
Firmware access to a code RAM in a cycle in    The correlator goes first. The firmware access is
which its correlator reads it                  done in the next cycle that the correlator leaves
                                               free, and the transfer waits for it.
Firmware read of the shadow weights while the  The engine goes first and the read waits. The data
engine writes them or the RAMs swap            can mix old and new weights; ``UPDATE_COUNT`` tells.
``epoch`` in the cycle of a take               The copy holds the phase from before the take if the
                                               take is at edge t + 2 or later (see the spec).
``epoch`` in the cycle of a swap               No interaction: the epoch copies only phases.
Register write during an update                ``CTRL.m``, ``P_INIT``, ``W_START`` and
                                               ``W_START_TAP`` are read at the start of each update
                                               or initialization, so a write takes effect at the
                                               next one.
Write of a phase in the cycle of a take        The written value wins; the take's advance is lost.
                                               The take still accumulates, and its wrap is decided
                                               from the old phase.
Write of ``CODE_PHASE``, a code word or        The new chips are fetched within 9 cycles. A write
``CODE_LENGTH`` within 9 cycles before a take  that lands 9 cycles or less before a take acts after
                                               it: the take uses the old chips and length.
``CODE_PHASE`` written with a chip number of   Not allowed. The early and late chips subtract N at
N or more                                      most once, so such a phase gives wrong chips.
Code RAM or weight window access in            Acknowledged without touching the RAM; read data is
``mbist`` mode                                 undefined.
A sticky bit set by hardware in the cycle      The bit stays set.
that firmware clears it
A sample during a core reset                   Ignored. The first sample after the reset is
                                               accepted.
A sample during the start-up initialization    Accepted into the tap line; its beam outputs are 0.
A transfer during a core reset, or in the      ERROR, nothing written.
first two cycles after the core reset ends
A transfer during a fabric reset               Not seen: the slave is in reset and holds
                                               ``hreadyout`` high.
A transfer at the first or second              Not seen: the slave's own reset synchronizer
``fabric_clk`` edge after ``fabric_rst_n``     still holds it, ``hreadyout`` stays high.
rises
A transfer at the third or fourth edge after   ERROR, because the slave has not yet seen the
``fabric_rst_n`` rises                         core's ready level again. OKAY from the fifth.
=============================================  =====================================================
