STAP receiver specification
===========================

The ``stap`` block is a four-link space-time adaptive ranging receiver in IHP
SG13G2. Seven array elements are sampled every 48 cycles of a 160 MHz core
clock, 3.33 Msample/s (3.0 Msample/s in the 144 MHz grade). Each element
feeds a three-deep tap line, which gives a 21-entry snapshot vector. Two
beamformer lanes form one output sample per link per sample period from 21
complex weights, and each link's correlator wipes off carrier, despreads the
code and accumulates early, prompt and late products. A weight engine runs a
recursive least-squares (RLS) update of each link's inverse covariance and
weights in turn, so every link gets new weights every 4,608 cycles. Firmware
reaches the block through a 32-bit AHB-Lite slave on an asynchronous 48 MHz
fabric clock.

The ports and registers are given in the *STAP receiver interface*. The
reference model in ``model/stap_model.py`` implements every formula given
here bit for bit.

This text describes release 1.5. Release 1.4 rated release 1.3 for a core
clock of 160 MHz (6.25 ns) for a faster grade of the chip, and release 1.5
shortens the return half of the AHB bridge's round trip, so that firmware on
the 48 MHz fabric clock keeps pace with the faster core (section Write
responses). Release 1.5 has release 1.3's function, ports and registers and
keeps every edge of section Bench-visible edges, and it still runs in the
144 MHz grade (6.944 ns). Release 1.5.1 is release 1.5 in a new layout,
with the order of the clocks in scan test that section Clocks, resets and
modes gives; everything said here of release 1.5 holds for it. Every figure
in cycles holds in both grades. Where a figure in nanoseconds or the sample rate differs,
the text gives both.

Release 1.2 added an overrun interrupt (bit 8 of ``IRQ_STATUS`` and
``IRQ_ENABLE``) to release 1.1 as a metal-only change of release 1.1's
layout. Release 1.3 has the same function as release 1.2, with the interrupt
written as ordinary RTL, in a new layout. It gates the clocks of registers
that load in few cycles to lower the power (section Power). Where a reader
of release 1.1 or 1.2 needs a difference, the text names the release.

Block parameters
----------------

=====================  =========  ==================================================
Parameter              Value      Meaning
=====================  =========  ==================================================
``LANES``              2          beamformer lanes (1 or 2 are legal)
sample period          48 cycles  96 / ``LANES`` cycles of ``core_clk``
links                  4          beams, correlators and RLS problems
elements               7          array inputs, 8-bit I and Q each
taps                   21         3 per element
adaptation slot        1,152      cycles given to one link's RLS update
adaptation interval    4,608      cycles between two updates of one link
=====================  =========  ==================================================

Only ``LANES = 2`` keeps up with a sample every 48 cycles. With
``LANES = 1`` the lanes read the 42 words twice, at edges 1 to 84, the take
is at edge 92 for every link and weight set, the swap comes at the 11th
sample after the snapshot sample (1,056 cycles), the snapshot of update
*k* of link *l* is sample 12 (4\ *k* + *l*), and a clamp of link 0 or 1 sets
``bf_sat`` at edge 50, one of link 2 or 3 at edge 92.

Data flow
---------

A sample enters at the west edge, is registered, and shifts the tap line. The
lanes read one 64-bit weight word per cycle from the active weight RAM and
apply it to one tap of two links at once. After 42 words all four link
outputs are complete. ``bf_align`` holds them and releases them to the four
correlators in one fixed cycle. Each correlator multiplies its beam output by
its carrier replica and by the early, prompt and late code chips that it reads
from its code RAM, and accumulates the products until the code wraps.

The weight engine visits the links in turn. For link *l* it takes a snapshot
of the tap line together with that link's reference sample, reads the link's
inverse covariance from one RAM of the link's ping-pong pair, writes the
updated matrix to the other RAM, and writes new weights to the shadow weight
RAM. The weight RAMs then swap at a sample boundary, and the engine copies the
new weights into the RAM that has become the shadow.

Number formats
--------------

All arithmetic is two's complement. ``a >>> s`` is an arithmetic shift right
(rounding towards minus infinity). Two helpers are used throughout:

* ``rnd(v, s) = (v + 2^(s-1)) >>> s``, rounding half up, for ``s >= 1``;
* ``satN(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``. Where a clamp
  changes a value, the sticky saturation bit of the unit is set.

A complex value ``a = aI + j aQ`` is stored with the real (I) part in the low
half of its field. Products of complex numbers are formed exactly and rounded
only where a formula says so:

* ``a * b = (aI bI - aQ bQ) + j (aI bQ + aQ bI)``
* ``conj(a) * b = (aI bI + aQ bQ) + j (aI bQ - aQ bI)``

=====================  =======  ======================  ============================
Quantity               Bits     Scale of 1 LSB          Notes
=====================  =======  ======================  ============================
sample ``x``           8 + 8    1 / 128                 I and Q, from the port
weight ``w``           16 + 16  2^-14                   unit weight is 16,384
beam output ``y``      16 + 16  2^-13                   to the correlator
reference ``d``        16 + 16  2^-13                   same scale as ``y``
inverse covariance P   24 + 24  2^-22                   stored, upper triangle
P at the multiplier    18 + 18  2^-16                   ``sat18(rnd(P, 6))``
``u``, ``k``, ``e``    18 + 18  2^-16                   engine vectors
reciprocal ``r``       18       see below               unsigned value in 18 bits
=====================  =======  ======================  ============================

Sample input and tap line
-------------------------

``sample_data`` holds element *e* (0 to 6) with I in bits ``16e+7..16e`` and Q
in bits ``16e+15..16e+8``. Edge 0 is the rising edge of ``core_clk`` at which
``sample_valid`` is sampled high. The input register loads at edge 0 and the
tap line shifts at edge 1::

    tap[e][2] <= tap[e][1];  tap[e][1] <= tap[e][0];  tap[e][0] <= sample e

Tap index ``k = 3e + t`` names ``tap[e][t]``, so ``x_k`` is the sample of
element ``k / 3`` delayed by ``k mod 3`` sample periods. The tap line is
cleared by the core reset.

A sample is accepted when ``sample_valid`` is high and at least one sample
period (48 cycles) has passed since the last accepted sample, counting edge to
edge. A sample that comes earlier is dropped: it does not enter the tap line,
``OVERRUN_COUNT`` increments (saturating at 65,535) and the sticky ``overrun``
bit of ``STATUS`` is set. The same event also sets bit 8 of
``IRQ_STATUS``, the overrun interrupt, which release 1.1 does not have
(section Interrupt of the *STAP receiver interface*). A dropped sample does
not load the input register. Samples at edges 0 and 1 after the core reset
(edge 0 is the first ``core_clk`` edge after ``core_rst_n`` rises) are
ignored, and the first from edge 2 on is accepted.

Beamformer
----------

For each link *l* and every accepted sample, the beamformer computes::

    acc_l = sum over k of conj(w_lk) * x_k           (exact)
    y_l   = sat16(acc_l >>> 8)                       (I and Q each)

With ``LANES = 2`` a clamp sets the sticky ``bf_sat`` bit at edge 50 of the
sample whose beam clamps, which is its take (``LANES = 1``: see Block
parameters). The weights are those of the active weight RAM at the time of
the sample (see Weight RAMs below). While the start-up initialization runs
(``STATUS.init_done = 0``) the lanes read no weights, and a sample whose
edge 1 is at or before the edge at which ``init_done`` sets has every
``y_l`` equal to 0.

Weight word ``21p + k`` (p = 0, 1 and k = 0 to 20) holds tap *k* of link *p*
in bits 31..0 and of link *p + 2* in bits 63..32, each weight with I in the
low 16 bits. Lane 0 takes the low half of every word (links 0 and 1) and lane
1 the high half (links 2 and 3).

Sample-period schedule
~~~~~~~~~~~~~~~~~~~~~~~

==========  ============================================================
Edge        Event
==========  ============================================================
0           ``sample_valid`` sampled, input register loaded
1           tap line shifts, weight word 0 is addressed
1 to 42     weight words 0 to 41 read from the active RAM
5 to 46     weight word and selected tap at the lanes
6 to 47     complex products registered
7 to 48     accumulate, last link results captured at 48
49          beam outputs registered
50          the four correlators take their outputs (the take)
==========  ============================================================

The latency from the sample port to the correlators is exactly 50 cycles for
every link and every weight set, against the allowed one sample period plus 8
cycles (56).

Correlator
----------

Each link has a 32-bit carrier phase ``theta``, a 32-bit code phase ``phi``
and three complex 32-bit accumulators (early, prompt and late). The code
phase holds a chip number in bits 31..19 and a fraction in bits 18..0.

At the take of sample *n*, with ``theta`` and ``phi`` as they stand before the
take:

1. The carrier replica is ``c = C[i] + j S[i]``, ``i = theta[31:29]``, with
   ``C = {2, 1, -1, -2, -2, -1, 1, 2}`` and ``S = {1, 2, 2, 1, -1, -2, -2, -1}``.
2. The wiped-off sample is ``z = conj(c) * y_l`` (exact, 19 bits).
3. With chip ``q = phi[31:19]`` and code length *N*, the prompt chip is chip
   *q*, and the early and late chips are those of the table in Code length
   and phase below. Chip *q* is bit ``q[4:0]`` of word ``q[12:5]`` of the
   link's code RAM. A stored 0 is the chip value +1 and a stored 1 is -1.
4. Each accumulator adds ``chip * z``. The accumulators are 32 bits wide and
   wrap.
5. The reference of the sample is ``d = A * chipP * c`` (I and Q each fit 16
   bits), with ``A`` the link's 13-bit ``AMPLITUDE``.
6. The phases advance: ``theta += CARRIER_RATE`` (modulo 2^32) and
   ``phi += CODE_RATE``. If the chip number of the sum is *N* or more, *N* is
   subtracted from it and the code wraps.
7. When the code wraps at this take, the three accumulators including this
   sample's products are copied to the dump registers, the accumulators are
   cleared, ``DUMP_COUNT`` increments and the link's dump interrupt is raised.

A code period of more than 16,384 samples can wrap the accumulators.

Code length and phase
~~~~~~~~~~~~~~~~~~~~~

*N* is ``CODE_LENGTH`` and must be 1 to 8,192. ``CODE_RATE`` must be below
*N* chips. A code phase is legal when its chip number is below *N*, that is
``phi < N * 2^19``, with any fraction in bits 18..0, so with N = 8,192 every
value is legal. For every legal phase the chips are:

===========  =====================================  ======  =====================================
``phi[18]``  Early chip                             Prompt  Late chip
===========  =====================================  ======  =====================================
0            *q*                                    *q*     ``q - 1``, and ``N - 1`` for q = 0
1            ``q + 1``, and 0 for ``q = N - 1``     *q*     *q*
===========  =====================================  ======  =====================================

These are the chip numbers modulo *N*, and with N = 1 all three are chip 0.
A phase whose chip number is *N* or more is illegal. Its chips are not
specified, because the RTL corrects the early and late chip numbers by *N*
at most once, so that they and the prompt chip can fall beyond the code.
Each take then subtracts *N* once, wrapping and dumping, until the phase is
below *N* again. A ``CODE_LENGTH`` write below the current chip number
leaves such a phase, so write a legal ``CODE_PHASE`` after it.

Phase writes
~~~~~~~~~~~~

A firmware write to ``CARRIER_PHASE`` or ``CODE_PHASE`` replaces the phase.
Its request leaves the AHB slave at the ``fabric_clk`` edge after the one
that ends the address phase. Edge 1 of the write is the first ``core_clk``
edge after that. The request passes the three synchronizer stages at edges 1
to 3, is registered by the bridge at edge 4 and decoded by the register file
at edge 5. From there:

* ``CARRIER_PHASE`` loads at edge 6. A take at edge 6 or earlier loses its
  advance to the written value, and takes and epoch copies at edge 7 or
  later use it.
* ``CODE_PHASE`` is held in the NCO from edge 6, and reads of ``CODE_PHASE``
  return the written value from then on. The chips of the written phase are
  fetched in nine cycles, and the phase loads at edge 15. A take at edge 15
  or earlier uses the old phase and chips, makes its wrap and dump, and the
  written value then replaces its advance. Takes and epoch copies at edge 16
  or later use the written phase.

A take, a ``CODE_LENGTH`` write or a code word write at edges 7 to 14
restarts the fetch, and the code phase then loads nine edges after the
restart. A take or an epoch copy up to that edge acts as one at edge 15 or
earlier.

Edge 1 is exact in simulation. On silicon a ``core_clk`` edge inside the
setup and hold window of the first synchronizer stage may miss the request,
so every edge above can come one core cycle later. Edge 16 therefore falls
114.6 to 120.8 ns after the ``fabric_clk`` edge that ends the address phase
at 160 MHz (125.0 to 131.9 ns at 144 MHz), and up to 127.1 ns (138.9 ns)
when the first stage misses.

A ``CARRIER_PHASE`` write is acknowledged at edge 6, the edge of its load. A
``CODE_PHASE`` write is acknowledged five edges before the written phase
loads, at edge 10 for the load at edge 15. When a take restarts the fetch, the
acknowledgement waits for the restarted fetch and comes at edges 11 to 18.
The response ends at the fourth ``fabric_clk`` edge after the
acknowledgement, more than 10 core periods later at 160 MHz and more than 9
at 144 MHz, so it ends at least four edges after the load. Every take and
epoch copy after the response therefore uses the written phase (section
Write responses).

Epoch
~~~~~

``epoch`` is registered at the port (edge *t*) and again next to the
correlators (edge *t + 1*). At edge *t + 2* every correlator copies ``phi``
and ``theta`` to ``EPOCH_CODE_PHASE`` and ``EPOCH_CARRIER_PHASE``. The copies
therefore include every take at edges up to *t + 1*. Every edge *t* at
which ``epoch`` is sampled high makes a copy at *t + 2*. With the take at edge
50 after ``sample_valid``, an epoch sampled at edge 49 or later sees the new
phase, and one at edge 48 or earlier the old one. The latency is measured at
the ports this way.

Weight engine
-------------

Schedule
~~~~~~~~

A slot timer starts a slot every 1,152 cycles once the engine is idle, and
the slots visit links 0, 1, 2 and 3 in turn. A slot that falls due during an
initialization or a copy starts in the cycle after the engine is idle, and
the timer counts 1,152 cycles from that start. While ``CTRL.enable`` is 0 no
slot starts, the timer is held and the sequence returns to link 0, so the
first slot after every write that sets ``CTRL.enable`` is link 0's, in the
cycle after the write. With a stream that starts within one sample period
of that write and continues every 48 cycles, the snapshot of link *l*'s
*k*-th update is sample ``24 (4k + l)``, counting the first sample after the
write as sample 0. A link whose bit in ``CTRL.adapt`` is clear gets an idle
slot. The bit is read only at the slot start, so clearing it during an
update ends neither the update nor its swap and copy.

Counting the edge at which the slot starts as edge 0, the engine reads the
link's 21 current weights from the shadow RAM at edges 1, 7, 13 and so on
to 121, one every six cycles. These reads run beside the first steps below,
during the wait for the snapshot sample, the snapshot and the load of x and
d, and they end long before e = d - w^H x needs the weights. A slot runs
these steps for link *l*:

==================================================  ======================
Step                                                Cycles (approximately)
==================================================  ======================
wait for the next accepted sample                   up to 48
snapshot of the tap line (edges 1 to 48) and of     52
the reference (after the take at edge 50)
load x and d                                        about 15
u = P x, 441 products, one row at a time            about 480
alpha = x^H u                                       about 35
reciprocal, overlapped with e = d - w^H x           about 35
k = u r                                             about 35
P update, 231 entries, one read and one write       about 245
a cycle
w update, written to the shadow weight RAM          about 35
wait for the next accepted sample and swap          up to 48
copy the new weights into the new shadow            up to 30 (Weight RAMs)
==================================================  ======================

The engine must end its shadow write within 1,000 cycles of the snapshot
sample's edge 0. The swap is made at the first accepted sample that comes at
least 1,008 cycles (21 sample periods) after the snapshot sample and after
the shadow write has ended. With samples every 48 cycles the new weights are
therefore used from exactly 21 samples after the snapshot sample on, which
makes the schedule independent of the engine's internal timing. The snapshot
sample is the first accepted sample whose edge 0 is the slot's start edge or
later. ``SNAP_CYCLE`` holds the
value of ``CYCLE`` between edges 0 and 1 of the snapshot sample, and
``SWAP_CYCLE`` the value between edges 0 and 1 of the first sample that uses
the new weights. The adaptation latency is ``SWAP_CYCLE - SNAP_CYCLE``, and the
interval between two updates of one link is the difference of its successive
``SNAP_CYCLE`` values, 4,608 cycles with samples every 48 cycles.

The engine loads its link number only in the cycle in which an adapting slot
starts, and it restarts its count of the cycles to the swap only at the
snapshot sample. Neither register loads in an idle slot, between updates or
while the engine waits for the snapshot sample.

Recursion
~~~~~~~~~

The inputs of an update of link *l* are the snapshot ``x_0 .. x_20``, the
reference ``d``, the link's current weights ``w_0 .. w_20`` and its inverse
covariance ``P``. Only entries ``P_ij`` with ``i <= j`` are stored. Where a
formula needs ``P_ij`` with ``i > j`` it uses ``conj(P_ji)``, negating the
stored 24-bit imaginary part before any rounding or clamping (``rnd(-v)``
and ``-rnd(v)`` differ when the discarded bits are exactly one half). Lambda is
``1 - 2^-m`` with ``m = CTRL.m``. The steps, in order:

1. ``u_i = sat18(rnd(sum over j of p_ij * x_j, 7))`` with
   ``p_ij = sat18(rnd(P_ij, 6))`` for each part.
2. ``alpha = sum over i of (x_iI u_iI + x_iQ u_iQ)`` (exact).
3. ``den = alpha + 2^23 - 2^(23-m)``. If ``den < 2^22`` it is set to
   ``2^22`` and the link's sticky ``sat`` bit is set.
4. ``r = min(floor(2^39 / den), 2^17 - 1)``. The limit of r sets no bit.
5. ``e = sat18(rnd(d * 2^8 - sum over k of conj(w_k) * x_k, 5))``.
6. ``k_i = sat18(rnd(u_i * r, 16))`` for each part.
7. For every stored entry, ``i <= j``, in row order:
   ``t = P_ij - rnd(k_i * conj(u_j), 10)`` (each part, exact before the
   shift). If the link's ``hold`` flag is clear,
   ``P'_ij = sat24(t + (t >>> m) + (t >>> 2m))``, else ``P'_ij = sat24(t)``.
   On the diagonal the imaginary part is written as 0.
8. ``w'_k = sat16(w_k + rnd(k_k * conj(e), 18))``.

A clamp in any step sets the link's sticky ``sat`` bit before the swap of
the update.

The ``hold`` flag of a link is set after an update in which the largest real
part of the new diagonal reaches ``2^22`` (half of full scale) and is cleared
after one in which it does not. It stops the division by lambda, so that on
weak or muted input P does not grow into saturation, where separately clamped
entries would no longer form a positive definite matrix.

The stored P word holds the real part in bits 23..0 and the imaginary part in
bits 47..24. Entry ``(i, j)`` with ``i <= j`` is at address
``21 i - i (i - 1) / 2 + (j - i)``, 0 to 230.

Start-up initialization
~~~~~~~~~~~~~~~~~~~~~~~

After every core reset, and when firmware writes ``CTRL.restart``, the engine
abandons any update in progress and initializes:

* every pair's read role points to RAM ``a``, and RAM ``a`` of each pair is
  written with ``P = P_INIT * I`` (real diagonal, all else 0);
* both weight RAMs get ``w_lk = W_START`` for ``k = W_START_TAP`` and 0 for
  every other tap, for every link, so values of ``W_START_TAP`` above 20
  give every start weight 0;
* the ``hold`` flags clear, and the slot sequence restarts at link 0;
* every link's ``UPDATE_COUNT`` clears to 0.

A weight sweep that spans an initialization can therefore read 0 before and
after it and still mix weight sets, so firmware does not write
``CTRL.restart`` during a sweep.

``STATUS.init_done`` is 0 while this runs and 1 after. ``P_INIT`` is a
signed 24-bit value, and the reset value 0x400000 (1.0) gives a loading that
one snapshot can overcome. ``P_INIT``, ``W_START`` and ``W_START_TAP`` take
effect at the next initialization, so firmware writes them and then
``CTRL.restart``. The initialization ends within 250 cycles of the edge at
which the engine sees the restart (edge 6 of the write), or of edge 0 after
a core reset, and the first slot starts once it is done. A ``CTRL.restart``
changes nothing else: ``SNAP_CYCLE``, ``SWAP_CYCLE``, the NCOs, the dumps
and ``DUMP_COUNT`` keep their values.

Weight RAMs
~~~~~~~~~~~

The active RAM is read by the lanes. The shadow RAM is written by the engine
and read by firmware, with the engine first. At a swap the RAMs exchange
roles at the first accepted sample after the engine's shadow write ends,
before that sample's first weight read. The engine then copies link *l*'s new
weights into the new shadow, so that both RAMs agree again.

``UPDATE_COUNT`` of link *l* increments when the engine starts writing the
shadow and again when the copy after the swap ends. It is odd while the
shadow is changing. The copy ends, and ``UPDATE_COUNT`` turns even, within
30 cycles of edge 0 of the swap sample. Firmware that reads the count before and after a sweep of
the shadow weights, and gets the same even value both times, has read one
consistent weight set.

Snapshot RAMs
~~~~~~~~~~~~~

The two snapshot RAMs alternate from slot to slot. Words 0 to 5 hold taps
``4j`` to ``4j + 3`` of word *j*, tap ``4j + t`` in bits ``16t+15..16t`` (I
in the low byte). Word 6 holds ``d`` (I in bits 15..0, Q in bits 31..16) and
the link number in bits 33..32.

Memories
--------

===================================  =====  ==============================================
Macro                                Count  Use
===================================  =====  ==============================================
``RM_IHPSG13_1P_256x48_c2_bm_bist``  8      inverse covariance, pairs ``a``/``b`` per link
``RM_IHPSG13_1P_256x32_c2_bm_bist``  4      code chips, 8,192 per link
``RM_IHPSG13_1P_256x64_c2_bm_bist``  2      snapshots, ping-pong
``RM_IHPSG13_1P_64x64_c2_bm_bist``   2      weights, active and shadow
===================================  =====  ==============================================

Each macro sits in a ``sram_*`` wrapper. The wrapper registers the address,
data, mask and enables next to the macro in flip-flops without reset, and
captures ``A_DOUT`` in a register at the pins. A request presented at edge
*t* is registered at edge *t + 1*, the macro acts at edge *t + 2*, and the
data is captured at edge *t + 3*. The flip-flops have no reset so that an
asynchronous core reset changes no RAM input except at a clock edge, where
the RAM's hold window is met. A core reset therefore leaves the contents of
every RAM intact. ``A_DLY`` is tied high. In ``test_mode`` every ``A_MEN`` is
held low.

Since release 1.3 the address, data and mask registers load only at a request,
through a clock gate opened by the request. The request and write strobes
(``request_q`` and ``write_q``, and their BIST twins) stay on the free clock,
because they must clear in the cycle after the request. A strobe behind the
gate would hold ``A_MEN`` high, and the macro would repeat its last access in
every cycle until the next request. The capture register loads only in the
cycle after an access of either port, and in every cycle in ``test_mode``.
The macro's output changes only at an access, so the captured data is the
same as with a capture in every cycle.

Access schedule
~~~~~~~~~~~~~~~

Every RAM is enabled only for the accesses in the tables below, and in no
other cycle. A request at the wrapper in the cycle after edge *t* is one
enable of the macro, a read or a write. Edges count from edge 0 of the
sample named. RAM numbers are those of ``MBIST_STATUS`` (see Memory BIST).

In every sample period, that is for every accepted sample once
``STATUS.init_done`` is 1:

========================  ==========  =====  ======  ========================================
RAM                       Number      Reads  Writes  Edges
========================  ==========  =====  ======  ========================================
active weight RAM         14 or 15    42     0       1 to 42
code RAM of each link     8 to 11     3      0       52 to 54, after the take of the sample
every other RAM                       0      0
========================  ==========  =====  ======  ========================================

A sample whose weight reads overlap the initialization makes no weight
reads. With samples every 48 cycles the code reads of a sample fall at
edges 4 to 6 of the next sample period.

In every update of link *l*:

========================================  =====  ======  ======================================
RAM                                       Reads  Writes  Step
========================================  =====  ======  ======================================
snapshot RAM of the slot (12 or 13)       7      7       writes at edges 2 to 7 and 51 of the
                                                         snapshot sample, reads in the load step
shadow weight RAM (14 or 15)              21     21      reads at edges 1, 7, ... 121 after the
                                                         slot start, writes in the w update,
                                                         one half of each word
new shadow after the swap (15 or 14)      0      21      copy, from edge 3 of the swap sample
covariance RAM of link *l* that holds P   672    0       441 in u = P x, 231 in the P update
the partner of that RAM                   0      231     P update, one write a cycle
every other RAM                           0      0
========================================  =====  ======  ======================================

The two snapshot RAMs take turns from update to update. The covariance RAMs
of link *l* are RAMs 2\ *l* and 2\ *l* + 1, and they exchange roles at the end
of each update. An idle slot
enables no RAM. With every link adapting, one slot of 1,152 cycles (24
sample periods) therefore makes these enables:

=====================  ========  ==============================================
RAMs                   Enables   Derivation
=====================  ========  ==============================================
weight RAMs            1,071     24 x 42 lane reads + 21 + 21 + 21
code RAMs              288       4 links x 24 samples x 3
snapshot RAMs          14        7 writes + 7 reads
covariance RAMs        903       672 reads + 231 writes
=====================  ========  ==============================================

At each initialization (every core reset and ``CTRL.restart``), RAM ``a`` of
every covariance pair (RAMs 0, 2, 4 and 6) is written 231 times and both
weight RAMs are written 42 times, in the same cycles. After a core reset
every code RAM is read 3 times for the chips of phase 0.

Firmware adds these accesses:

===========================================  ==============================================
Access                                       RAM accesses
===========================================  ==============================================
read or write of a code word                 1 of the link's code RAM, in a cycle that the
                                             correlator leaves free
write of a code word, ``CODE_PHASE`` or      3 reads of the link's code RAM (a new fetch)
``CODE_LENGTH``
read of the shadow weight window             1 read of the shadow RAM
===========================================  ==============================================

In ``mbist`` mode no functional request reaches a RAM, and only the BIST
port acts.

Clocks, resets and modes
------------------------

==================  ===================================================================
Name                Value
==================  ===================================================================
``core_clk``        6.25 ns (160 MHz) in ``func`` and ``mbist``, 40 ns in ``shift``
                    (6.944 ns in ``func`` and ``mbist`` of the 144 MHz grade)
``fabric_clk``      20.833 ns (48 MHz) in ``func`` and ``mbist``, 40 ns in ``shift``,
                    rising 20 ns after ``core_clk``
``core_rst_n``      active low, asserted asynchronously, released by two flip-flops
``fabric_rst_n``    as ``core_rst_n``, in the fabric domain
==================  ===================================================================

In ``func`` and ``mbist`` the clocks are asynchronous to each other. In
``shift`` the tester keeps their order, so that a capture clocks the
``core_clk`` registers first and the ``fabric_clk`` registers 20 ns later
(section Scan test of the *Integration notes*). ``test_mode`` and ``mbist_mode``
are static and change only while both resets are asserted. ``scan_en``
switches between shift and capture and is timed.

=========  ==============  =============  ================
Mode       ``test_mode``   ``scan_en``    ``mbist_mode``
=========  ==============  =============  ================
``func``   0               0              0
``shift``  1               free           0
``mbist``  0               0              1
=========  ==============  =============  ================

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB slave's state machine and outputs are reset by ``fabric_rst_n``
alone. Each reset reaches the other domain as a ready level through a
two-stage synchronizer, asserted and released on the receiving clock. Each
side also holds its own toggle at 0 while the other side is not ready, so
that a receiver whose synchronizer restarts from 0 after its own reset never
sees a stale toggle as a new request or acknowledgement. The bridge's address
and data registers and the register file's read-data register have no reset,
so a reset on one side never changes a word that the other side samples. The
request and acknowledge toggles of the bridge cross through three stages
(the acknowledgement's third is a flip-flop in the slave), one more than the
ready level from the same side, so that a toggle cleared by a reset always
arrives after that side's ready level has fallen. A side acts on
a toggle change only while the other side's ready level is high, and takes
the toggle's current value as its reference when that level rises.

* A core reset alone clears the core domain: tap line, lanes, correlators,
  engine, register file and BIST controller. RAM contents are kept, and the
  engine initializes P and the weights again. While the core is not ready the
  slave ends a transfer that waits for its acknowledge, and answers every new
  transfer, with the two-cycle ERROR response, and nothing is written.
* A fabric reset alone clears the slave and its outputs (``hreadyout`` high,
  ``hresp`` OKAY, ``irq`` low). The core keeps running. A core-side access
  that was started before the fabric reset completes, and its
  acknowledgement is dropped.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last until the other domain has seen its ready level fall and
the toggles have settled: three stages of the other clock, one for the
synchronizer's uncertainty and margin. The minimums are therefore counted
in cycles of the other domain's clock:

==================  ==========================  ==========================
Reset               Low for at least            In nanoseconds
==================  ==========================  ==========================
``core_rst_n``      four ``fabric_clk`` cycles  83.3 ns
``fabric_rst_n``    four ``core_clk`` cycles    27.8 ns
==================  ==========================  ==========================

The 27.8 ns of ``fabric_rst_n`` are four cycles of the 144 MHz grade, the
longer figure, so they hold in both grades. Four cycles at 160 MHz are only
25.0 ns, which is 3.6 cycles for a chip that runs the block at 144 MHz.
Both minimums cover their own domain's release, which needs only the
asynchronous assertion.

Write responses
---------------

The register file acknowledges every transfer at a core edge, counted from
edge 1 as in Phase writes and Bench-visible edges. The bridge toggles its
acknowledgement at that edge, which is also the edge at which the register
file loads the read data of a read. The toggle crosses two ``fabric_clk``
synchronizer stages and a third flip-flop in the slave. ``hrdata`` loads at
the ``fabric_clk`` edge at which the toggle reaches the third flip-flop,
``hreadyout`` is high in the cycle after that edge, and the response ends at
the fourth ``fabric_clk`` edge after the acknowledgement. That edge comes
more than 62.5 ns and at most 83.3 ns after the acknowledgement (104.2 ns
when the first stage misses the toggle), which is more than 10 core
periods at 160 MHz and more than 9 at 144 MHz. The register file's read
data holds until the next request, which the slave sends only after the
response.

The table gives, for each kind of write, the edge at which it takes effect
and the edge at which it is acknowledged. The last two columns give the
end of the response in ns after the ``fabric_clk`` edge that ends the
address phase, with the ``fabric_clk`` cycles in parentheses. They hold
when no first synchronizer stage misses. A missed first stage of the
request moves the acknowledgement one core edge later, and a missed first
stage of the acknowledgement adds one ``fabric_clk`` cycle.

============================  ===========================================  ===================  ==================  ==================
Write                         Takes effect                                 Acknowledged         End, 160 MHz        End, 144 MHz
============================  ===========================================  ===================  ==================  ==================
``CTRL``, ``STATUS``,         edge 5, and the engine sees                  edge 6               125.0 (6)           125.0 (6)
``P_INIT``, ``W_START``,      ``CTRL.restart`` at edge 6
``W_START_TAP``
``CARRIER_RATE``,             edge 5 in the register file, and the NCOs    edge 6               125.0 (6)           125.0 (6)
``CODE_RATE``,                copy a new rate at edge 6
``AMPLITUDE``
``CARRIER_PHASE``             edge 6                                       edge 6               125.0 (6)           125.0 (6)
``CODE_PHASE``                edge 15, or nine edges after a take at       five edges before    145.8 to 208.3      145.8 to 208.3
                              edges 7 to 14 restarts the fetch (edge 23    the load (edge 10,   (7 to 10)           (7 to 10)
                              at the latest)                               11 to 18)
``CODE_LENGTH``               edge 5 in the register file, and in use      edge 6               125.0 (6)           125.0 (6)
                              with the chips of the fetch that it
                              restarts, by edge 23 at the latest
``IRQ_STATUS``,               edge 5, the level register at edge 6         edge 10              145.8 to 166.7      145.8 to 166.7
``IRQ_ENABLE``                                                                                  (7 to 8)            (7 to 8)
code word                     written to the code RAM at edge 8, and the   edge 11 to 14        166.7 to 187.5      166.7 to 187.5
                              fetch restarts at edge 6, each up to three                        (8 to 9)            (8 to 9)
                              edges later while the correlator reads
                              chips
============================  ===========================================  ===================  ==================  ==================

An ``IRQ_STATUS`` or ``IRQ_ENABLE`` write waits four core periods after the
level register changes (25.0 ns at 160 MHz, 27.8 ns at 144 MHz). That is
longer than one ``fabric_clk`` period, so the acknowledgement's first stage
takes the toggle at least one ``fabric_clk`` edge after the ``irq``
synchronizer's first stage has sampled the new level. ``irq`` has therefore
followed the write before the response ends, also when the first stage of
the ``irq`` synchronizer misses the change (section Interrupt of the *STAP
receiver interface*).

A ``CODE_LENGTH`` write needs no wait. Its response ends after edge 15, so
a take 10 or more edges after the response comes at edge 26 or later, when
the new length is in use.

Reads are acknowledged at the edge that loads the read data:

============================  ===========================================  =========================  ==================  ==================
Read                          Value returned                               Acknowledged               End, 160 MHz        End, 144 MHz
============================  ===========================================  =========================  ==================  ==================
register                      sampled between edges 5 and 6                edge 6                     104.2 (5)           104.2 (5)
code window                   read from the code RAM in a cycle that the   edge 11 to 14              145.8 to 166.7      145.8 to 166.7
                              correlator leaves free                                                  (7 to 8)            (7 to 8)
weight window                 read from the shadow RAM in the cycle the    edge 9, or by edge 30      from 125.0 (6)      from 125.0 (6)
                              request arrives, or after the engine's       while the engine holds
                              access                                       the shadow
============================  ===========================================  =========================  ==================  ==================

The weight window read issues to the RAM in the cycle in which its request
arrives, unless the engine is using the shadow RAM, and is returned from the
RAM's capture register. Outside an initialization the engine holds the
shadow RAM for at most 21 cycles in a row (the writes of the w update or of
the copy), so the read is acknowledged by edge 30. During an initialization
the read waits for the initialization's weight writes. In the ``workload`` and ``sweep`` runs the weight
reads were acknowledged at edges 9 to 29 at 160 MHz and 9 to 30 at 144 MHz,
and took 6 to 12 and 6 to 13 ``fabric_clk`` cycles (``make
bridge-response`` at commit 47ead56).

Bench-visible edges
-------------------

The locked testbench checks more edges than the cycle figures of the
requirements. Any change of the pipelining, for example a re-timing for the
160 MHz period, must keep every edge in the table below. Edge 0 of a sample
is the edge at which ``sample_valid`` is sampled high. A write counts its
edges from edge 1 as in Phase writes. Edge 1 of a read is the first
``core_clk`` edge after the ``fabric_clk`` edge that ends its address phase,
one fabric cycle earlier than for a write. Edge 0 after a core reset is the
first ``core_clk`` edge after ``core_rst_n`` rises. Where a row names a
section, that section gives the rule in full.

=========================  ==================================================  ===================================
Event                      Edge                                                Testbench run
=========================  ==================================================  ===================================
sample accepted            edge 0 at least 48 edges after edge 0 of the last   ``overrun``, ``registers``
                           accepted sample (Sample input and tap line)
take                       edge 50 of the sample, for every link and weight    ``workload``, "FIGURE
                           set (Sample-period schedule)                        latency_cycles 50" and "FIGURE
                                                                               latency_spread_cycles 0"
NCO phase advance          edge 50 of the sample, the take edge itself, in     ``workload``, through the epoch
                           the carrier and the code NCO of every link          copies
epoch copy                 edge *t* + 2 after ``epoch`` is sampled at edge     ``workload``, ``meetings``
                           *t*, holding every take up to edge *t* + 1 (Epoch)
``CARRIER_PHASE`` write    loads at edge 6 of the write, so takes and epoch    ``meetings``, "carrier phase write
                           copies at edge 7 or later use it (Phase writes)     meets a take" and "epoch meets a
                                                                               CARRIER_PHASE write"
``CODE_PHASE`` write       loads at edge 15 of the write, so takes and epoch   ``meetings``, "code phase write
                           copies at edge 16 or later use it (Phase writes)    meets a take" and "epoch meets a
                                                                               CODE_PHASE write"; ``registers``,
                                                                               "phase writes"
``CODE_LENGTH`` write      a take at edge 13 of the write or earlier uses the  ``registers``, "length writes near
                           old length, and one 10 or more edges after the      a take"
                           response ends uses the new length
global register write      ``STATUS`` and ``IRQ_STATUS`` clear at edge 5 of    ``overrun_irq``, "drop meets a
                           the write                                           STATUS clear" and "drop meets an
                                                                               IRQ_STATUS clear"
register read              returns a change made at edge 5 of the read or      ``meetings``, "epoch meets an
                           earlier, and the old value for one at edge 6 or     EPOCH_CODE_PHASE read" and
                           later                                               "SNAP_CYCLE or SWAP_CYCLE read
                                                                               meets an update"
overrun bit                ``IRQ_STATUS`` bit 8 and ``STATUS.overrun`` set at  ``overrun_irq``, "drop meets a
                           edge 1 of the dropped sample, and a clear at the    STATUS clear" and "drop meets an
                           same edge leaves them set                           IRQ_STATUS clear"
``irq``                    rises 2 to 3 ``fabric_clk`` cycles after the        ``overrun_irq``, "irq delay";
                           level register, which follows ``IRQ_STATUS`` by     ``registers``
                           one core edge, and follows a write of
                           ``IRQ_ENABLE`` or ``IRQ_STATUS`` within 6
                           ``fabric_clk`` edges after its response
dump and update bits       edge 51 of the sample whose take wraps the code,    ``meetings``, "dump meets an
                           and edge 2 of the swap sample (section Interrupt    IRQ_STATUS clear", which checks
                           of the *STAP receiver interface*)                   only the order against the clear
``SNAP_CYCLE``             loads at edge 1 of the snapshot sample, holding     ``meetings``, "SNAP_CYCLE or
                           ``CYCLE`` as it stands between edges 0 and 1        SWAP_CYCLE read meets an update";
                                                                               ``workload``
``SWAP_CYCLE``             loads in the same way at edge 1 of the first        ``meetings``, ``workload``
                           sample that uses the new weights
swap sample                21 samples after the snapshot sample, so with a     ``registers``, "first update of
                           sample every 48 cycles ``SWAP_CYCLE - SNAP_CYCLE``  every link"; ``meetings``;
                           is exactly 1,008 (Schedule)                         ``workload``
snapshot sample            sample 24 (4\ *k* + *l*) for update *k* of link     ``meetings``, ``workload``
                           *l*, counting from the first sample after the
                           enabling ``CTRL`` write, so successive snapshots
                           are 1,152 cycles apart (Schedule)
``UPDATE_COUNT``           odd for a read that starts at edge 985 of the       ``sweep``, "straddles the first
                           snapshot sample, and odd until the copy after the   shadow write" and "straddles the
                           swap ends                                           copy after the swap"
``CYCLE``                  one count at each edge, holding *n* - 8 to *n* + 2  ``registers``, ``workload``
                           after edge *n* counted from the core reset
first sample after reset   ignored at edges 0 and 1 after the core reset and   ``overrun``, "samples during a
                           accepted from edge 2 (Sample input and tap line);   core reset"
                           the bench's comes at edge 10
``mbist_done``             high 20,480 to 21,000 edges after the core reset    ``mbist``
slave in a fabric reset    ``hreadyout`` high, ``hresp`` OKAY and ``irq`` low  every run
                           at once when ``fabric_rst_n`` falls
transfer in a core reset   ERROR when ``core_rst_n`` falls less than two       ``resets``, ``random_resets``
                           ``core_clk`` periods after the ``fabric_clk`` edge
                           that ends the address phase, an OKAY only within
                           4 ``fabric_clk`` cycles of the fall, and every
                           response within 8
transfer after a reset     counted in ``fabric_clk`` edges after the release   ``resets``, "writes during and
                           to the edge that ends the address phase. After      right after the resets"
                           ``core_rst_n``, ERROR at edges 1 and 2, either
                           response at 3 and 4 and OKAY from 5. After
                           ``fabric_rst_n``, unseen at edges 1 and 2, ERROR
                           at 3 and 4 and OKAY from 5. The first OKAY comes
                           within 24 ``fabric_clk`` cycles of the later
                           release.
=========================  ==================================================  ===================================

The reset runs hold each reset low for exactly its minimum of four cycles of
the other domain's clock (section Minimum reset lengths).

Power
-----

The block must draw at most 74.3 mW at the sustained workload with
``core_clk`` at 160 MHz, and in memory BIST at most 1.25 times the
workload's power. Both are sign-off's power figure at the typical corner,
and every other target of the requirements is held. The 74.3 mW goal was set
for release 1.3 at 144 MHz, 15% below release 1.2's 87.4 mW, and release
1.4 keeps it at the higher clock. Release 1.2's power is split by
unit and register bank in the run record *Power breakdown of release 1.2*,
and release 1.3's figures are in the run records *Power recovery* and
*Release 1.3*.

The saving comes from clock gating in the RTL. Every gate is the
``clock_gate`` wrapper around ``sg13g2_slgcp_1``, whose enable comes from
the RTL and whose ``SCE`` pin on ``scan_en`` forces it open in shift. The
gating must change no event at the ports, no register value that the
function uses and no RAM access against release 1.2. These banks are
gated:

=========================================================  ==============================================
Bank                                                       Gate open
=========================================================  ==============================================
RAM wrappers' address, data and mask                       at a request
RAM wrappers' read capture                                 in the cycle after an access, and in
                                                           ``test_mode``
RAM wrappers' BIST and compare banks                       ``mbist_mode | test_mode``
``mbist_ctrl``                                             ``mbist_mode | test_mode``, and until its
                                                           registers are back at their idle values
NCOs' rate, phase and length banks                         copies when they differ from their source,
                                                           phases at a take, a write or an epoch
code reader's chip number and word                         at a fetch step, and when the word read differs
weight store's lane and shadow words                       when a read returns
sequencer's cycle stamps, counts and start values          at a load
snapshot's write and read registers                        at a write slot, and when the word read differs
sample register                                            at an accepted sample, from the port decode
covariance pairs' read registers                           when the word read differs
register file's code, weight and read windows, phase data  at a request to the window
bridge's core-side transfer registers                      at a new transfer
engine's operands, multipliers, accumulators and           at a load, and while the reciprocal runs
reciprocal
=========================================================  ==============================================

These registers stay on the free clock, because each clears itself in the
cycle after it is set and a gate would hold it: ``request_q``, ``write_q``,
``bist_request_q``, ``bist_write_q``, ``engine_restart``, the phase-write
pulses, ``code_request``, ``weight_request``, ``reg_request``,
``sample_accept``, ``overrun_pulse`` and ``dump_pulse``. The flip-flops of
the synchronizers and reset synchronizers are never gated.

The gate of the sample register has the tightest enable path. Its enable is
the port decode of ``sample_valid``, because a registered enable would move
the take to edge 51 and break the latency of 50 cycles. Of the 6.25 ns
period, the 2.8 ns input delay of ``sample_valid``, the 0.188 ns setup
uncertainty, the gate's setup and the clock margins leave about 2.3 ns for
the decode gate and its wire. That is 0.67 ns less than at 144 MHz, where
the 6.944 ns period with 0.209 ns of uncertainty left about 3 ns. The clock
gate is therefore placed at the west edge beside the register, and the path
is timed under the sample port's input budget.

Outline
-------

The outline is derived from the gated netlist after the scan swap, at a
starting utilization of 52% of the area left by the macros, their halos and
the keep-out, with an aspect ratio of 1.5 to 1. The keep-out for the chip's
sample-clock PLL is a square at the northeast corner whose side is a
quarter of the die height. The floorplan stage prints the derivation, and
the run record *Release 1.3* gives its figures.

===========  ====================  ================
Release      Die (um)              Keep-out (um)
===========  ====================  ================
1.1 and 1.2  2,385 x 1,590         397.5 square
1.3          2,373 x 1,582         395.5 square
===========  ====================  ================

Memory BIST
-----------

In ``mbist`` mode the BIST controller runs March C- once after the core
reset is released, at speed on ``core_clk``, with the functional sequencers
idle. The RAMs are tested in four groups of four: covariance links 0 and 1,
covariance links 2 and 3, the code RAMs, and the snapshot and weight RAMs.
Each group runs with a solid and a checkerboard background::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

``mbist_done`` rises when all groups are done, and ``mbist_fail`` with it if
any read differed. ``MBIST_STATUS`` gives a fail bit for each RAM. RAM
numbers are: covariance ``2l`` (``a``) and ``2l + 1`` (``b``) for link *l*,
code RAM 8 to 11, snapshot 12 and 13, weights 14 and 15. After the test the
RAMs hold test patterns, so a core reset in ``func`` mode, which
initializes P and the weights, must follow.

Each wrapper's BIST address, background and compare registers are clocked
only while ``mbist_mode`` or ``test_mode`` is 1, so in ``func`` mode they
hold still. The three compare stages of each wrapper (``check_stage1`` to
``check_stage3``) and its fail bit take the core reset, because their clock
never runs in ``func`` mode. ``MBIST_STATUS`` therefore reads 0 after a core
reset in ``func`` mode, from any power-up state.

Test
----

Full scan uses ``sg13g2_sdfrbpq_1`` flip-flops, swapped in after the
floorplan and stitched by location after global placement into eight
chains: seven on ``core_clk`` of equal length and one on ``fabric_clk``. No
chain ends on the first stage of a synchronizer. Clock gates are
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with ``SCE`` on
``scan_en``, so every gated register shifts. In capture a gate follows its
enable, and the gates whose enable would stay low in ``test_mode`` (the
BIST and compare banks, ``mbist_ctrl`` and the read capture) open on
``test_mode`` as well. In ``test_mode`` the reset synchronizers are bypassed
and the RAMs are disabled.

Every flip-flop of the overrun interrupt is an ordinary scan flip-flop on
the core reset, like all others. Release 1.2 held its two interrupt
flip-flops in reset while ``test_mode`` was 1 and left them off the chains.
Release 1.3 does neither.

Memory bypass
~~~~~~~~~~~~~

A disabled RAM gives no known read data, so in ``test_mode`` each wrapper's
capture register loads a function of the RAM's registered inputs in place
of ``A_DOUT``. Bit *i* of the capture register loads the XOR of bit *i* of
the write data, bit *i* of the write mask (all ones in a wrapper without a
mask) and bit *i* of a fold word. The fold word holds the RAM's own port
and the BIST port at fixed positions, with zeros elsewhere:

=====================================  ====================================
Fold bits                              Register
=====================================  ====================================
0 to *A* - 1                           address
*A*                                    request
*A* + 1                                write select
16 to 15 + *A*                         BIST address
16 + *A*                               BIST request
17 + *A*                               BIST write select
18 + *A* and 19 + *A*                  BIST background
=====================================  ====================================

*A* is the RAM's address width (8, or 6 for the weight RAMs). Bit 0 of the
BIST background sits at 18 + *A* and bit 1 at 19 + *A*. Every RAM is at
least 32 bits wide, so no fold bit is lost. In capture every bit of every
chain is then known, so each read-data register is compared, and each RAM
input register is observed through it as well as through the scan chain.
The few gates between the input registers and the macro pins (the enables
held low by ``test_mode``) stay unobserved. In ``func`` and ``mbist`` the
capture register loads ``A_DOUT`` as before.
