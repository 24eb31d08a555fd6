Mutants with no mutant on
=========================

The mutant check runs every bench run on the RTL as its own reader writes
it back, before it plants any mutant. On commit 769fc4e that step failed
the workload:

::

  ERROR at core cycle 42277: link 1 weight set 0 differs from the model
  ERROR at core cycle 77158: link 1 UPDATE_COUNT 0 after 4 updates and 4 slots
  ERROR at core cycle 77293: SNAP_CYCLE or SWAP_CYCLE of update record 1 never read

The same run passes on the RTL itself. ``UPDATE_COUNT``, ``SNAP_CYCLE``
and ``SWAP_CYCLE`` of links 1 to 3 stayed 0, and the bench then took every
sweep for the start weights. These three registers are the only fields in
the RTL written as a slice at a variable index (``update_count[16 * link
+: 16]``). A ten-line module with that write, read by the same reader and
written back, kept only the field at index 0 when simulated, while the
original kept all four. A single bit written at a variable index was kept.

The sequencer now writes each field in a loop over the four links with a
compare against ``link``, as the BIST controller already does for its
per-group fields. The logic is the same, and the bench passes with no
mutant on.

=======================  ==============  ==============
Figure                   769fc4e         after the fix
=======================  ==============  ==============
lines covered            not measured    99.4%
branches covered         not measured    99.2%
mutants caught           run failed      26 of 30
control mutants caught   run failed      17 of 20
=======================  ==============  ==============

Seven mutants survived (numbers 12, 17, 23, 25, 90, 92 and 93 of the
draw). Each needs a stronger test in the bench.

The bench was then strengthened for the survivors. Three are caught now:

======  ===================================================  ==========================================
Mutant  Change                                               Caught by
======  ===================================================  ==========================================
12      every BIST element only writes after its first        ``+test=mbist``: done after 12,311 cycles,
        cycle, so the march shrinks to 6 accesses a word      against 20,480 to 21,000
23      bit 5 of the reciprocal's remainder stuck at 1       ``+test=registers``: a directed first update
                                                             of every link, checked against the formulas
93      link 0 takes a new ``CODE_LENGTH`` within 9 cycles   ``+test=registers``: 45 write timings per link
                                                             around a take
======  ===================================================  ==========================================

The other four change nothing at the ports, as read from the RTL. Mutant 17
adds reads of the weight RAM in idle cycles, whose data no consumer takes.
Mutant 25 inverts the last request synchronizer stage, and the bridge then
holds the inverse copy in ``request_seen`` from the first cycle after
reset, so the compare is the same. Mutant 90 loads ``link`` in idle cycles,
where none of its users acts. Mutant 92 loads ``elapsed`` in every cycle of
the sample wait, but it is read only in the swap state, which always
follows an accepted sample. The sign-off command's own analysis did not
decide them, so they stay survivors.

With the stronger bench the draw gives 28 of 30 and 18 of 20 in control
logic, and the ten bench runs take 8.95 s together.
