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

Survivors of the first gated layout of release 1.3
==================================================

The sign-off run of the first gated layout of release 1.3 drew 30 mutants,
20 of them in control logic, and seven survived the bench:

======  =============================================================  ==========================================
Mutant  Change, in sign-off's words                                    Caught by
======  =============================================================  ==========================================
15      ``rtl/weight_store.sv:93``: ``a_active ? lane_go :             ``make check-activity-bad``, case
        shadow_read`` stuck at 1, in the logic of                      ``weight_reads_idle``
        ``u_weight_store.a_request``
16      ``rtl/code_nco.sv:43``: ``code_rate[13]`` of link 0 inverted   ``make check-extra-bad``, case
        in ``code_rate != rate``, the load of the rate copy            ``code_rate_copy_bit_13``
18      ``rtl/gated_register.sv:24``: bit 6 of link 2's                ``make check-extra-bad``, case
        ``UPDATE_COUNT`` stuck at 0                                    ``update_count_bit_6``
27      ``rtl/sync_bit.sv:15``: ``u_ahb_bridge.u_request_sync.         nothing, no specified behaviour changes
        stage[2]`` inverted, the last stage of the request toggle's
        synchronizer
90      ``rtl/engine_sequencer.sv:466``: ``slot_start`` stuck at 1     ``make check-activity-bad``, case
        as the condition that loads ``link``                           ``link_in_idle``
91      ``rtl/sram_1p.sv:85``: the enable of ``u_bist_gate`` in        ``make check-activity-bad``, case
        weight RAM ``a`` stuck at 1                                    ``bist_gate_open``
95      ``rtl/engine_sequencer.sv:349``: ``sample_accept`` stuck at    ``make check-activity-bad``, case
        1 in the restart of ``elapsed``                                ``elapsed_in_wait``
======  =============================================================  ==========================================

Mutants 15, 90 and 95 are mutants 16, 90 and 92 of the memory bypass draw,
moved to new numbers and lines. The sed scripts of ``weight_reads_idle``,
``link_in_idle`` and ``elapsed_in_wait`` still make exactly these edits on
the current RTL, so no new case was added for them. ``make
check-activity-bad`` was run on the current RTL and the probes caught each::

  weight_reads_idle
  ERROR: tb/activity_probe.sv:396: activity: engine weight read 21 at edge 1026 of the slot, the schedule gives edge 127
  link_in_idle
  ERROR: tb/activity_probe.sv:139: activity: link loaded from 0 to 1 outside a slot start
  elapsed_in_wait
  ERROR: tb/activity_probe.sv:146: activity: swap count restarted outside the snapshot sample (from 2047)

Mutants 16 and 18 change values that firmware reads, but the bench never
reaches them. Mutant 16 loses a ``CODE_RATE`` write to link 0 whose value
differs from the last one in bit 13 alone, so the code phase goes on
advancing by the old rate. No run of the bench writes such a pair. Mutant
18 shows only once link 2 has made 32 updates, 147,456 cycles after the
first slot, and the longest run of the bench stops long before that.
``tb/extra_tb.sv`` drives only the ports and has two runs for them:

* ``+test=rates`` writes ``CODE_RATE`` and ``CARRIER_RATE`` of every link
  65 times. The first write sets a start value, and each later one flips a
  single bit, bit 0 to 31 and then again, so that every bit rises and falls
  once. Three samples follow each step, and ``CODE_PHASE`` and
  ``CARRIER_PHASE`` must then have advanced by three times the new rates
  (``CODE_LENGTH`` stays 8,192, so both wrap at 2^32). The count of three is
  odd on purpose. With two takes a lost bit 31 adds 2^32 and vanishes, and
  the first version of the run, with two takes, passed a copy of the RTL in
  which the carrier rate copy ignores bit 31.
* ``+test=update_count`` sets every link adapting with samples every 48
  cycles for 1,025 slots, so every link's ``UPDATE_COUNT`` reaches 512. In
  every slot it reads each link's ``UPDATE_COUNT`` (even, twice the updates
  of earlier slots), each link's ``DUMP_COUNT`` against the takes so far
  (codes of 1, 2, 3 and 5 chips that wrap at nearly every take, so the
  counts pass 24,000), ``SNAP_CYCLE`` and ``SWAP_CYCLE`` of the last slot's
  update (1,008 cycles apart, and 4,608 cycles after the link's last
  snapshot), and the slot's own link once more at its swap sample, where its
  count must be odd. Every read of a count is placed right after a take, so
  that no take falls inside it. The odd read is aimed at edge 8 of the swap
  sample, inside the span from the end of the shadow write (at most 1,000
  cycles after the snapshot) to the end of the copy (edge 23 or later).

``make check-extra`` runs both on the RTL, and ``make check-extra-bad`` runs
each of the cases in ``tests/cases/extra/`` on a copy of the RTL edited by
sed. Both targets passed::

  extra: rates (+test=rates)
  530 checks, 0 errors
  extra: update_count (+test=update_count)
  [update_count] core cycle 1181254: highest UPDATE_COUNT 512
  11272 checks, 0 errors
  check-extra: PASS

  code_rate_copy_bit_13
  ERROR at core cycle 9381: step 14 link 0 CODE_PHASE 0x30a3eeed, expected 0x30a38eed
  update_count_bit_6
  ERROR at core cycle 147122: slot 127 link 2 UPDATE_COUNT 0, expected 64

The case for mutant 16 edits ``code_nco``, which every link instantiates,
so it inverts the bit on all four links and not on link 0 alone. The run
checks each link on its own, and link 0 fails by itself at step 14. The
other cases (``carrier_rate_copy_bit_31``, ``dump_count_bit_11``,
``snap_stamp_drift`` and ``update_count_at_copy``) show that each of the
other checks of the runs can fail.

``UPDATE_COUNT`` is 16 bits wide, but the run checks it only up to 512.
Each further bit doubles the run, and bit 15 needs 65,536 slots per link
(about 75 million cycles). The 1,025 slots take 41 s in the simulator,
against 1.5 s for the rate run.

Mutant 91 holds the clock gate of weight RAM ``a``'s BIST bank open. The
bank loads the idle outputs of ``mbist_ctrl`` in ``func`` mode, which do
not change, so no port, RAM access or register value differs. The
specification states, however, that these banks are clocked only while
``mbist_mode`` or ``test_mode`` is 1. ``tb/activity_probe.sv`` now counts
the edges of each wrapper's BIST bank clock in ``func`` mode, and the
workload run finds none on the RTL::

  activity: 0 BIST bank clock edges of the 16 wrappers in func mode

The case ``bist_gate_open`` opens the gate in every wrapper, and the probe
reports it::

  ERROR: tb/activity_probe.sv:97: activity: stap_tb.dut.u_weight_store.u_ram_a.u_ram_enable_probe: BIST bank clocked at 184000 in func mode

Sign-off's power figure cannot catch this mutant. The mutant check judges a
mutant by the bench's verdict alone, and the power figure is computed once,
on the signed-off layout, not on any mutant. Even if it were computed for
the mutant, the bank would add little. In release 1.2, whose BIST banks
were all on the free clock, the 16 registers of weight RAM ``a``'s BIST and
compare banks drew 0.10 mW together (run record *Power breakdown of release
1.2*), 0.13% of the 74.3 mW limit, plus their share of the clock tree. No
power figure of release 1.3 was read for this note.

Mutant 27 is mutant 25 of the earlier draws, at a new number. The
inversion reaches ``request_seen`` through the same synchronizer before
any compare, as described above for mutant 25, so it cancels and changes
nothing at the ports, in the access schedule or in the load rules. No test
was written for it, and it stays a survivor.

None of the new runs is part of the mutant check, which runs only the
locked bench with the plusargs of ``design.json``. Sign-off will therefore
go on listing all seven as survivors.

Release 1.5
-----------

Release 1.5's RTL gives a new draw. At 6.25 ns, in the release run at
commit 7a454c6, the mutant check caught 26 of 30 mutants and 17 of 20 in
control logic. The survivors are 14, 16, 18 and 27:

* 14 holds weight RAM a's request high in every cycle in which it is the
  active bank (``a_active ? lane_go : shadow_read`` stuck at 1 in
  ``rtl/weight_store.sv``). The extra reads return words that nothing
  captures, so the ports do not change. The activity check's bad case
  ``shadow_request_stuck`` reproduces it and fails: 55,575 weight RAM
  reads in the workload against 16,842 in the schedule.
* 16 and 18 are the mutants of the same numbers above, which the extra
  bench catches with its bad cases.
* 27 inverts the last stage of the request toggle's synchronizer, as
  described above, and stays a survivor.

As before, sign-off's check runs only the locked bench, so it goes on
listing all four.
