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

Survivors after the memory bypass
=================================

The memory bypass in ``sram_1p`` added expressions to the draw, so the
numbers moved. The weight RAM mutant that was number 17 is now number 16,
and number 17 is now a bit of the code phase of link 0, which the sweep run
catches. The run of design, bench, coverage and mutants on commit 1b5ac02
gives::

  PASS  mutants      2 of 2 items passed, 649 s
        note: survivor 16 (all): rtl/weight_store.sv:92: 'a_active ? lane_go : shadow_read' stuck at 1, in the logic of u_weight_store.a_request
        note: survivor 25 (all): rtl/sync_bit.sv:15: u_ahb_bridge.u_request_sync.stage[2] inverted (Yosys's $aldff, pin Q, bit 2 of 3)
        note: survivor 90 (control): rtl/engine_sequencer.sv:487: u_weight_engine.u_sequencer.slot_start stuck at 1 as the condition of 'if (slot_start) begin', in the logic of u_weight_engine.u_sequencer.link
        note: survivor 92 (control): rtl/engine_sequencer.sv:348: u_sample_in.sample_accept stuck at 1 in 'state == STATE_SAMPLE && sample_accept', in the logic of u_weight_engine.u_sequencer.elapsed

=======================  ==============  ==============
Figure                   before          1b5ac02
=======================  ==============  ==============
mutants caught           28 of 30        28 of 30
control mutants caught   18 of 20        18 of 20
bench runs, together     8.95 s          9.78 s
=======================  ==============  ==============

Mutants 16, 90 and 92 change only the activity that the specification now
states in its access schedule and in the load rule of the engine's
registers. They change no port. The sign-off bench must not reach inside the
design, and the mutant check simulates a flattened netlist in which the
wrappers and the sequencer's registers have no names, so no run of the
sign-off bench can see them. ``make check-activity`` counts the reads and
writes of all 16 RAMs at their wrappers and watches both registers on the
RTL. It passes on the RTL, and ``make check-activity-bad`` shows it failing
on each of the three changes, copied into the RTL by sed::

  activity: weight_reads_idle
  ERROR: tb/activity_probe.sv:152: activity: weight RAM reads 64187, the schedule gives 16786
  activity: link_in_idle
  ERROR: tb/activity_probe.sv:62: activity: link loaded from 0 to 1 outside a slot start
  activity: elapsed_in_wait
  ERROR: tb/activity_probe.sv:69: activity: swap count restarted outside the snapshot sample (from 2047)

The mutant check does not run these probes, so it still lists the three as
survivors.

Mutant 25 inverts the last stage of the request synchronizer. The attempt
to tell it apart is the ``resets`` run and both ``random_resets`` runs, which
place a write at each of the first six ``fabric_clk`` edges after each
release, reset each domain alone and both together in every core cycle of a
read and a write, and read the code words and registers back. The mutant
passed all of them. The reason is in ``bridge_core``. While the fabric is
not ready, ``request_seen`` copies the synchronized toggle in every cycle,
and after a core reset the ready level of the fabric stays low for two core
edges, so the copy is taken before any compare. A start compares the toggle
with that copy, and a start loads the copy again. The inversion therefore
reaches both sides of every compare and cancels, and no port or specified
activity shows it. It stays a survivor.
