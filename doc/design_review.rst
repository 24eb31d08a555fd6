Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second pass added cases R2-1
to R2-5. Every finding below was fixed in the plan, and the specification
carries the fix, except R2-4, whose fix is a check of the final GDS. The
last column names the test run (``stap_tb`` with its plusargs), the flow
stage or the script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A core reset during an AHB read that waits for its acknowledgement
       reset the slave too, so the read ended OKAY with reset data and later
       writes were lost with OKAY.
     - serious
     - The slave is reset by ``fabric_rst_n`` alone. The core reset reaches
       it as a synchronized ready level, and a waiting or new transfer ends
       with the two-cycle ERROR while the core is not ready.
     - ``+test=resets``: core reset alone in each phase of a read and a
       write, then an access in the first cycle after release
   * - DR-2
     - An asynchronous fabric reset just before a core edge cleared the
       core's strobe, address and data at once, so a register or code RAM
       write could go wrong.
     - serious
     - Each reset reaches the other domain only through a two-stage
       synchronizer on the receiving clock and gates the strobes leaving its
       side. Minimum lengths follow from the depths.
     - ``+test=resets``: each reset alone and both together, at the minimum
       length, in each cycle of a transfer, from random traffic
   * - DR-3
     - With every mode pin changed only in reset, scan capture was
       impossible, and ``scan_en`` was never timed.
     - serious
     - Only ``test_mode`` and ``mbist_mode`` are static. ``scan_en`` is a
       timed input, free in ``shift`` with a 10 ns budget.
     - ``shift`` mode timing in sign-off; ``make check-scan``, which
       shifts and captures through the eight chains of the final netlist
   * - DR-4
     - After BIST or a core reset the covariance RAMs held patterns or stale
       data, so P = 0 and no link ever adapted.
     - serious
     - After every core reset and on ``CTRL.restart`` the engine writes
       P = ``P_INIT`` I and the start weights, and reports ``init_done``.
     - ``+test=mbist`` (a ``func`` run after BIST);
       ``+test=update_reset`` (a core reset during an update)
   * - DR-5
     - The snapshot took the reference at the tap shift, when the carrier
       phase still belonged to the previous sample.
     - serious
     - The reference of the same sample is written as the last snapshot
       word after the take at edge 50.
     - ``+test=workload``: the weights after each update against the model,
       which uses the reference of the snapshot sample
   * - DR-6
     - One covariance entry per cycle was impossible with a programmable
       lambda and 24-bit operands.
     - serious
     - Lambda = 1 - 2^-m as a shift-and-add in the write path, and P
       rounded to 18 bits at the multiplier.
     - ``+test=workload`` prints ``adapt_latency_cycles``; the weights are
       compared with the model after every update
   * - DR-7
     - March C- on all RAMs at once would draw about five times the
       workload's RAM power.
     - serious
     - BIST runs in four groups of four with the sequencers idle.
     - ``+test=mbist``; ``make power-mbist`` measures power and IR on the
       ``mbist`` run's activity, and ``make check-ir`` compares it with
       the workload's
   * - DR-8
     - Antenna repair came after fill had taken every free site.
     - serious
     - Spares after global placement, decap before detailed routing,
       antenna repair after global and detailed routing, fill last.
     - the flow's stage order
   * - DR-9
     - The first floorplan crossed seven macros on one vertical line and
       fitted only at 85% local density. The outline arithmetic gave 49%.
     - serious
     - A west column, an engine column, a covariance column and a logic
       region under the keep-out. The outline is sized from the area after
       the scan swap.
     - ``scripts/check_floorplan.py`` on the placed design
   * - DR-10
     - At ``LANES = 1`` a sample 48 cycles after the previous one passed the
       drop rule and corrupted a pass.
     - minor
     - The drop threshold is the sample period, 96 / ``LANES``.
     - ``+test=overrun``
   * - DR-11
     - Firmware reading the shadow weights during an update reads a set
       that is not in use.
     - minor
     - ``UPDATE_COUNT`` is odd while the shadow changes.
     - ``+test=sweep``
   * - DR-12
     - The RAM hold times were taken at the smallest clock slew.
     - minor
     - Hold is repaired at the tree's real slew, which is kept low at the
       macro clock pins.
     - hold at the slow and fast corners in sign-off
   * - DR-13
     - ``core_clk`` entered under a code RAM.
     - minor
     - The engine column reaches the south edge, and ``core_clk`` enters
       there.
     - ``scripts/check_floorplan.py`` (pin sides)
   * - DR-14
     - The 64x64 weight RAMs' ``VDDARRAY`` band on Metal4 is only 19 um
       tall, so a coarse Metal5 grid could miss it.
     - minor
     - Metal5 straps are aligned to each macro row's supply bands, and
       ``VDDARRAY`` joins ``VDD``.
     - the grid check of the early sign-off run in CI
   * - DR-15
     - The lane estimate ignored that the kit has no adder cells, and the
       hold-repair delay cells were missing from the area.
     - minor
     - The estimate was raised, and the delay cells count in the outline.
     - the cell count by unit at synthesis; ``scripts/check_floorplan.py``
   * - R2-1
     - A bridge toggle cleared by a reset could reach the other side one
       cycle before the ready level fell, and look like a request or an
       acknowledgement.
     - serious
     - Toggles cross through three stages, one more than the ready level,
       and a side acts on a toggle only while the other side is ready.
     - ``+test=resets``; the crossing check in sign-off
   * - R2-2
     - On muted input P grows by 1/lambda every update until its entries
       saturate separately and the matrix is no longer positive definite.
     - serious
     - A link whose largest diagonal reached half of full scale skips the
       division by lambda in its next update.
     - ``model/test_model.py`` (the hold rule); ``+test=workload``, where
       the rule acts after the seventh update
   * - R2-3
     - An asynchronous core reset cleared the flip-flops that drive a code
       RAM's address and enable inside the RAM's hold window, which can
       disturb stored chips that nothing reloads.
     - serious
     - The flip-flops at every RAM input have no reset, so a reset changes
       a RAM input only at a clock edge. The RAMs keep their contents.
     - ``+test=update_reset`` and ``+test=resets`` read the code RAMs back
       after core resets
   * - R2-4
     - The fill script leaves the keep-out out of fill, but no check read
       the final GDS there. A cell's well or implant, a wire or a fill
       piece could cross into the PLL's square, or out of the die, and
       reach the chip unseen.
     - serious
     - The layer check reads every shape of the final GDS through every
       cell and array, takes the die from the outline on prBoundary and
       the keep-out side from the floorplan settings, and fails on any
       shape on any layer that crosses into the square or out of the die.
     - ``make check-layers``; ``make own-checks-bad`` fails it on a GDS
       with shapes in the keep-out and above the die. The release run's
       GDS fails it (run record *Keep-out check of the final GDS*).
   * - R2-5
     - A sweep of the shadow weights that starts before the engine's first
       shadow write of an update, or before the copy after the swap, and
       ends after it reads a mixed weight set under one ``UPDATE_COUNT``.
     - serious
     - Firmware takes a sweep only if ``UPDATE_COUNT`` reads the same even
       value before and after it (specification, Weight RAMs).
     - ``+test=sweep`` times one sweep across the first shadow write and
       one across the copy after the swap, logs each as rejected by the
       rule, and fails if either case is missing

Change after the RTL freeze
---------------------------

Two RTL changes were made after the freeze, in one commit: the memory bypass
for ``test_mode`` (specification, Test, Memory bypass) and the removal of
the reset term from the clock gate of ``regfile_config``. Because the first
changes the test architecture, the change was read against the
specification in the same way as the plan, and the cases below were worked
through. The fold was simulated on every wrapper size against a model of
the specification's table, and the wrappers were synthesized alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Without the reset term the register file's clock gate stays closed
       in reset. The testbench held both resets low from time zero, so a
       two-state simulator saw no falling edge, and ``P_INIT``,
       ``W_START`` and ``CODE_LENGTH`` never took their reset values
       (three bench runs failed).
     - serious
     - Every bench starts both resets high and asserts them after time
       zero. The RTL keeps the asynchronous reset alone.
     - every run of ``stap_tb`` in the sign-off bench check
   * - R3-2
     - The bypass puts a multiplexer between ``A_DOUT`` and the read-data
       register, about 0.2 ns at the slow corner on all 768 read-data
       endpoints.
     - minor
     - Layout repairs to a setup margin of 0.17 ns, and ``test_mode`` is a
       constant in every timed mode.
     - the slack check of sign-off
   * - R3-3
     - The layout constraints left ``test_mode`` free with an input delay,
       which gave 768 paths from the port to the read-data registers that
       missed by several nanoseconds and would steer timing-driven
       placement.
     - minor
     - The layout constraints hold ``test_mode`` at 0. The sign-off modes
       are unchanged, and shift is repaired in its own mode.
     - ``SLACK`` lines of each layout stage
   * - R3-4
     - The scan check only counted unknown captured bits, so a capture
       register without a known value would pass.
     - minor
     - The scan check fails on any unknown captured bit.
     - ``make check-scan``; ``make check-scan-bad`` with
       ``scan_capture_unknown.txt``, and the run on the netlists of the
       earlier release, which have no bypass (run record *Memory bypass
       and closure*)

Overrun interrupt ECO
---------------------

Release 1.2 adds the overrun interrupt (bit 8 of ``IRQ_STATUS`` and
``IRQ_ENABLE``) as a metal-only ECO through the spare cells of release 1.1's
routed layout. The change was reviewed before the ECO plan was made, and
each finding below is fixed in the plan. The RTL and bench changes are
patches that ``make eco-src`` applies to a copy of the frozen sources.
Release 1.3 no longer uses the ECO, so this section is the record of
release 1.2, and the make targets and scripts it names exist only in release
1.2's sources.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - Remapping the fan-in cones of the changed registers takes about 85
       multiplexer inputs for read data bit 8 alone, while the whole die
       holds 117 spare ``mux2_1``. The cone would also need ten hops
       between spare groups of about 300 um each, which do not fit in the
       period.
     - serious
     - Only the difference is patched, and release 1.1's logic is kept.
       One new term is ORed into the D inputs of ``irq_level`` and of read
       data bit 8. The two new flops are built from nets that release 1.1
       already has: the write enable of ``irq_enable``, the clear of
       ``irq_status`` and the select of the two read addresses. The plan
       is about 13 gates and 2 flops, and every spare cell used is listed.
     - ``make eco-layout`` (``eco/patch.tcl``); the equivalence check of
       the ECO netlist against the patched RTL, gate simulation of the ECO
       netlist and the slack check, all in the ECO's sign-off
   * - ECO-2
     - ECO flops outside the chains and reset only by the core reset are
       unknown in the scan run, and ``irq_level`` then captures an unknown
       bit in about one pattern of ten.
     - serious
     - Both new flops are held in reset while ``test_mode`` is 1
       (specification, Test). The scan check on the ECO netlist still
       fails on any unknown captured bit. The coverage lost is the faults
       in the two flops, the gates that set them and the new terms into
       ``irq_level`` and read data bit 8, which scan cannot observe while
       the flops are held in reset: 94 stuck-at faults, 0.017% of the
       block's (run record *Overrun interrupt ECO*).
     - ``make eco-check-scan`` on every chain of the ECO netlist; ``make
       eco-check-scan-bad``, in which the flops take an unknown next
       state and fail the check only when reset by the core reset alone
   * - ECO-3
     - Using a group beside the keep-out, for example ``spare_59``, leaves
       a cell about 225 um from the next group, over the 150 um rule. The
       spare check and the spare table would still count the used cells
       as spares and report nothing.
     - serious
     - A spare cell counts as unused only while its inputs are on its
       group's tie nets and its output drives nothing. The 150 um rule is
       checked again counting a group only while it keeps an unused flop
       and an unused two-input gate, and the distance to each kind of
       unused spare cell is reported. The spare table is generated again
       from the ECO layout with the used cells marked.
     - ``make check-spares``; ``make own-checks-bad`` fails it on
       ``spares_used_bad.def``, a layout with a used group. On release
       1.1's layout, losing ``spare_59`` alone leaves a cell 170.9 um from
       the next group, since that group does not stand beside the
       keep-out. Losing ``spare_4`` or ``spare_58`` leaves 224.9 and
       228.9 um.
   * - ECO-4
     - The frozen flow's antenna repair inserts diodes, and its routed
       repair removes and places filler cells again. Both break the frozen
       placement and the base layers.
     - serious
     - Antennas on ECO nets are repaired in metal only, by a layer jumper
       or a spare buffer. No diode is inserted, and filler cells are
       neither removed nor placed.
     - ``make eco-layout``; the antenna check and the goals of no cell
       added, removed, moved or resized in the ECO's sign-off
   * - ECO-5
     - The detailed router run on a routed database moves neighbouring
       nets and clock trunks, so the rerouted nets and the changed layers
       grow unseen.
     - serious
     - The wiring of every untouched net is held, and only the nets whose
       pins changed are routed. The GDS is compared with release 1.1 layer
       by layer, and the layers that differ are the masks to remake.
     - ``make eco-layout`` (``eco/route.tcl``); the ECO's sign-off, whose
       frozen figures keep the clock tree and the unchanged metal layers
       and whose goal is rerouted nets equal to the changed nets; ``make
       eco-compare-gds``
   * - ECO-6
     - The first revision probe overwrote enables 7 to 0 of
       ``IRQ_ENABLE`` and could raise ``irq`` at once.
     - minor
     - Firmware clears ``IRQ_STATUS`` bit 8, writes its current enables
       with bit 8 set, reads bit 8 back and restores the enables
       (interface, Telling the releases apart). A sample dropped during
       the probe can still raise ``irq`` until the enables are restored,
       and the interface says so.
     - ``+test=overrun_irq`` (the revision probe on the patched RTL)

Power recovery
--------------

Release 1.3 carries the overrun interrupt as ordinary RTL in a new layout
and lowers the power by clock gating in the RTL (specification, Power). Each
finding below is fixed in the RTL or the constraints of release 1.3. The
figures of the runs that cover them are in the run records *Power recovery*
and *Release 1.3*.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PWR-1
     - The first estimate of the saving counted every register as clocked
       in every cycle. About 5,400 registers already stood behind clock
       gates in release 1.2, so the register clock power left to recover
       was smaller than estimated.
     - serious
     - The saving is estimated bank by bank from release 1.2's power per
       instance, counting only the registers on the free clock, before the
       RTL is changed.
     - The estimates made before the RTL changed (run record *Power
       breakdown of release 1.2*, section Estimates for release 1.3);
       sign-off's goal of at most 74.3 mW on ``power_mw``
   * - PWR-2
     - ``check_stage1`` to ``check_stage3`` had no reset. Gated on
       ``mbist_mode`` alone they never load in ``func`` mode, so a start
       with ``check_stage3`` at 1 would set ``bist_fail``, and
       ``MBIST_STATUS[31:16]`` would read nonzero after the core reset.
       RTL simulation hides this. Gated on ``mbist_mode`` alone, the BIST
       input registers and ``mbist_ctrl`` also never capture in scan.
     - serious
     - The BIST and compare banks open on ``mbist_mode | test_mode``, and
       the compare stages and ``bist_fail`` take the core reset.
     - ``make check-reset-x``, a netlist run that starts with all ones in
       the BIST compare registers, in which ``MBIST_STATUS`` must read 0
       after the core reset, and its bad case; ``make check-scan`` on
       every chain
   * - PWR-3
     - A wrapper that loads ``request_q`` with ``addr_q`` through the gate
       opened by ``request`` leaves ``A_MEN`` high once the gate closes.
       The macro then repeats its last access in every cycle until the
       next one, up to about 4,000 cycles on a covariance RAM, and RAM
       power rises towards 110 mW with nothing visible at the ports. The
       same fault in ``engine_restart`` holds ``init_done`` at 0.
     - serious
     - Strobes that clear themselves stay on the free clock, and only the
       address, data and mask registers are gated.
     - ``make check-activity``, whose probe counts the accesses at each
       macro's ``A_MEN`` against the access schedule, and its bad case
       that moves ``request_q`` behind the gate; sign-off's power figure
   * - PWR-4
     - The sample register's gate takes its enable from the port decode
       of ``sample_valid``, which has a 2.8 ns input delay. A registered
       enable would move the take to edge 51 and break the latency of 50
       cycles that the bench holds. About 3 ns remain for one gate and its
       wire.
     - minor
     - The gate is placed beside the register at the west edge (x = 40.3 um
       in the release 1.3 layout), and the path from ``sample_valid`` is
       timed under the port's 2.8 ns budget like any other input, so no
       timing exception is needed. The flow's timing of the final layout
       gives it +1.55 ns of setup at the slow corner and +0.63 ns of hold
       at the fast corner (run record *Release 1.3*).
     - sign-off's slack check in every mode and corner; the latency
       figure of the ``workload`` run ("FIGURE latency_cycles 50")

160 MHz speed grade
-------------------

Release 1.4 rates release 1.3's block at 160 MHz for a faster grade of the
chip, with ``core_clk`` at 6.25 ns in ``func`` and ``mbist``. The plan adds
designed clock skew at the RAMs, derives the constraints from the new period
and re-times the RTL without changing any cycle figure. The plan was
reviewed against the requirements and against release 1.3's RTL,
constraints, clock tree script, testbench and run records, and each finding
below is fixed in the plan. The last column names what covers each finding,
not its outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SPD-1
     - The die area is locked, and at 52% utilization it leaves 19,555 um2
       of cell area over release 1.3's netlist, about 308 scan flops. One
       more register level in the engine's four multipliers (220 flops) and
       in the complex product of each lane (192 flops) needs 26,164 um2.
       The 52% outline would then exceed the die-area limit, or, held at
       the limit, the utilization would be 52.28% and the floorplan check
       would fail.
     - serious
     - The area budget is stated first. The RTL is synthesized and placed
       at 6.25 ns and measured before it changes, and fixes that add no
       register come first. If the 52% outline still exceeds the die-area
       limit, the utilization stays at 52% and the miss is listed against
       the die area.
     - Run record *Release 1.3 timed at 6.25 ns*, with the cell area of
       the RTL synthesized and placed at 6.25 ns beside release 1.3's, and
       run record *Closing the 160 MHz grade*, whose fixes add no register;
       ``make check-floorplan`` on the frozen outline; the die area in
       ``tb/pending`` if the 52% outline exceeds the limit
   * - SPD-2
     - The locked testbench fixes more than the latency from the sample
       port: the epoch copy edge, each NCO's phase load on the take edge,
       the edges at which phase writes act, and a difference of exactly
       1,008 between ``SWAP_CYCLE`` and ``SNAP_CYCLE``. The carrier NCO's
       phase adder had +0.43 ns of slack as placed at 144 MHz, which comes
       to about -0.24 ns at 6.25 ns. A register on its sum moves the phase
       load to edge 51. An epoch sampled at edge 49 then copies the old
       phase, and the bench's latency of 50 fails although the sample path
       is unchanged.
     - serious
     - The specification lists every edge that the bench observes, and
       every re-timing keeps them. The NCOs are re-timed by computing the
       next phase ahead of the take, or through a multicycle path that is
       proven.
     - The table of bench-visible edges (specification, Bench-visible
       edges); every run of ``stap_tb`` at 6.25 ns in sign-off's bench
       check, ``+test=meetings``, ``+test=registers`` and
       ``+test=workload`` in particular
   * - SPD-3
     - The budgets derived from 6.944 ns also stood in sign-off's
       configuration (1.736 ns for the scan ports and 3.472 ns for
       ``mbist_done`` and ``mbist_fail``), and 6.944 ns in
       ``design.json``, the netlist benches and two make files. With the
       constraints at 1.5625 ns and the configuration at 1.736 ns,
       sign-off's constraint check fails.
     - minor
     - The constraints and the configuration change together, and every
       use of the period changes in one commit.
     - The commit that moves ``core_clk`` to 6.25 ns; sign-off's
       constraint check (``sdc``) in every mode
   * - SPD-4
     - The minimum of ``fabric_rst_n``, four core periods, was given as
       27.8 ns. Derived again at 6.25 ns it reads 25.0 ns, only 3.6
       cycles for a chip that runs the block at 144 MHz.
     - minor
     - Reset minimums are given in cycles of the named clock or as the
       longer figure of the two grades, and the interrupt delay table
       gives both grades.
     - The reset minimums in cycles (specification, Minimum reset
       lengths); the interrupt delay table in both grades (interface,
       Interrupt); ``make check-reset-x``, whose netlist run holds
       ``fabric_rst_n`` low for exactly four core cycles; ``make
       check-grade-144``, which runs ``+test=resets`` at 6.944 ns
   * - SPD-5
     - In release 1.3 eight of the sixteen read capture branches already
       reach their edge about 0.35 ns before their RAM's clock pin. A lead
       of 0.4 to 0.6 ns for the RAM pin, built from more delay buffers
       ahead of the capture gates, leaves 0.33 to 0.42 ns at the fast
       corner. Scan shift into the first capture flop of each group offers
       about 0.20 ns, so hold fails by 0.07 to 0.16 ns, and the capture
       gate's enable from ``access_q`` fails the same way.
     - serious
     - The skew is given for each RAM against release 1.3's tree and is
       built by advancing the RAM's clock pins, not by delaying the capture
       branch. Hold is checked at the fast corner in ``shift`` on the 768
       capture registers and on the capture gates' enables.
     - ``flow/macro_clocks.tcl``, which feeds each RAM's clock pins from a
       buffer of their own on an earlier net of the tree and reports each
       RAM's lead in the clock tree stage's log ("Macro lead"), with no
       delay buffer ahead of the capture gates; hold at the fast corner in
       ``shift`` on the 768 capture registers and the gate enables,
       recorded in run record *Closing the 160 MHz grade*. Release 1.3's
       extracted layout, measured for that record, had the eight other
       capture branches within 0.03 ns of their RAM's clock pin rather
       than 0.35 ns ahead of it, and the covariance branches 0.16 to
       0.26 ns behind it.
   * - SPD-6
     - Found by the first bench runs at 6.25 ns. The locked testbench's
       firmware reads every weight set with its ``UPDATE_COUNT``,
       ``SNAP_CYCLE`` and ``SWAP_CYCLE``, and every dump, over the 48 MHz
       AHB port at a pace that ``fabric_clk`` sets. At 160 MHz the core
       publishes them in 11% fewer fabric cycles. In the ``workload`` run
       five of the twenty weight sets are replaced by the link's next
       update before a sweep reads them, and in the ``sweep`` run link 0's
       first dump is read after the next dump has replaced three of its
       words. Both runs pass at 6.944 ns.
     - serious
     - None in the RTL: the bus and the publishing cadence are fixed by
       the specification, and a shorter read would move edges that the
       bench observes. The two runs stay in the bench at 6.25 ns and are
       listed in ``tb/pending``. Coverage, mutants and gate simulation,
       which need every run to pass, also run at 6.944 ns. The integration
       notes give the fabric clock at which the testbench's firmware
       keeps up.
     - Sign-off's bench check at 6.25 ns (the two runs listed as misses);
       ``make function-144``; the runs of ``workload`` and ``sweep`` at
       other fabric clocks in run record *Closing the 160 MHz grade*

Shorter AHB response
--------------------

Release 1.5 shortens the return half of the AHB bridge's round trip, so that
the locked testbench's firmware keeps pace with the core at 160 MHz while
``fabric_clk`` runs at its specified 20.833 ns. It keeps release 1.4's
function and ports and every edge of the specification's table of
bench-visible edges. The plan was reviewed against the requirements and
against release 1.4's bridge RTL, the specification's sections on phase
writes, resets and bench-visible edges, the interface's AHB, interrupt and
meeting tables, and the testbench's transfer task. Each of BR-1 to BR-6 is
fixed in release 1.5, and BR-7 was found later, by simulation. The last
column names what covers each finding, not its outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BR-1
     - A slave that registers its response at the edge at which a
       two-stage synchronizer's output takes the acknowledgement toggle has
       to decode the first stage, which can be metastable. With the toggle
       inside that stage's setup window, ``state`` and ``hreadyout`` can
       take the event while some of the ``hrdata`` enables miss it, and
       the master reads OKAY with the data of the transfer before. Loading
       ``hrdata`` combinationally from the read data instead leaves
       -3.75 ns, the crossing's bound of 6.25 ns against the port's output
       delay of 10 ns.
     - serious
     - The acknowledgement keeps three stages, two in the synchronizer and
       a third flip-flop in the slave. ``hreadyout`` is raised
       combinationally from flip-flops in the cycle in which the
       synchronized acknowledgement reaches the third flip-flop, and
       ``hrdata`` loads on a qualifier of two flip-flops, the second
       synchronizer stage against the third flip-flop.
     - Sign-off's crossing check, whose declaration in
       ``signoff/stap.toml`` gives the acknowledgement two synchronizer
       stages and ``hrdata`` a qualified crossing from the register file's
       read data; the slave's RTL; every run of the locked bench
   * - BR-2
     - With ``hreadyout`` combinational while the slave is still in WAIT,
       an address phase that ends in the response's last cycle is never
       taken. In the ``registers`` run's pipelined pair, a write of
       ``W_START`` with the read of ``W_START`` in its data phase, the read
       is lost and ends OKAY with stale data, and the second pair loses its
       ``P_INIT`` write.
     - serious
     - The slave takes and issues the next transfer in the cycle in which
       the response rises, as it does in IDLE.
     - ``+test=registers``, "pipelined transfers"
   * - BR-3
     - The plan gave the acknowledgement two stages and cleared the
       fabric's copy of the core's ready level asynchronously with the core
       reset. A read waits with ``ack_toggle`` at 1, and ``core_rst_n`` falls
       between core edges 3 and 6. The cleared toggle reaches the first
       stage at the next fabric edge, while the falling ready level meets
       the second stage's setup window and that stage holds 1. The event
       then fires, and the read ends OKAY with stale data, or a write that
       was never decoded ends OKAY. RTL simulation hides this. A ready
       level that falls asynchronously also drives ``legal``, ``accept``
       and the WAIT state directly, and ``hreadyout`` and ``hresp`` can
       resolve apart.
     - serious
     - No two-stage acknowledgement, and no asynchronous clear across the
       domains. The fabric's copy of the core's ready level is a two-stage
       synchronizer cleared only by the fabric reset, one stage shorter
       than the acknowledgement.
     - The bridge's RTL structure; sign-off's crossing check;
       ``+test=resets`` and ``+test=random_resets`` in RTL and in gate
       simulation
   * - BR-4
     - The interface promises that ``irq`` has followed a write of
       ``IRQ_STATUS`` or ``IRQ_ENABLE`` when its response ends. The level
       register changes at edge 6, and ``irq`` changes two fabric edges
       after the first fabric edge past edge 6. No fabric edge lies between
       core edges 6 and 7 in 70% of clock phases at 160 MHz and 67% at
       144 MHz (one minus 6.25 / 20.833 and 6.944 / 20.833). A response one
       cycle shorter then ends at the edge at which ``irq`` changes, or one
       edge before, and a handler that clears its bit is entered again. No
       run of the locked bench checks it.
     - serious
     - These two writes are acknowledged at core edge 10. Four core periods
       (25.0 ns at 160 MHz, 27.8 ns at 144 MHz) always contain a fabric
       edge, so ``irq`` has followed before the response ends, also when
       the first stage of its synchronizer resolves late.
     - The extra bench's test ``irq_follow`` at 6.25 and 6.944 ns, and its
       bad case in ``tests/cases/extra``
   * - BR-5
     - A take at edges 7 to 14 of a ``CODE_PHASE`` write restarts the chip
       fetch, and the written phase then loads as late as edge 23. With the
       acknowledgement fixed at edge 15 the response can end at edge 22,
       and an epoch copy at edge 23 still holds the old phase although the
       write has completed. Release 1.4 has the same gap.
     - minor
     - The plan acknowledged the write at the NCO's load. As built, the
       write is acknowledged five edges before its link's NCO loads the
       phase, at edge 10 for the load at edge 15, and a take that restarts
       the fetch at that edge or one of the four after it makes the write
       wait for the restarted fetch. The response then ends at least four
       edges after the load. An acknowledgement at the load itself would
       end the response so late that ``+test=meetings``, "epoch meets a
       CODE_PHASE write", finds no trial after the transfer.
     - The extra bench's test ``phase_ack`` at 6.25 and 6.944 ns, with its
       bad cases in ``tests/cases/extra``
   * - BR-6
     - The response saves one cycle of the 8 to 9 that a register read
       occupies on the bus in release 1.4 (about 12%, run record
       *Shortening the AHB response*), and weight window reads spend more
       core cycles than register reads, so the fabric periods at which the
       bench fails cannot be derived from the count of register reads.
     - minor
     - Cycles per transfer and the thresholds are measured before the
       freeze and after it. Core-side cycles are shortened wherever no
       bench-visible edge moves: the acknowledgement comes at the edge that
       loads the read data, and a weight window read issues to the RAM on
       arrival and returns from the RAM's capture register.
     - Run record *Shortening the AHB response*; ``make bridge-response``
       and ``make bridge-thresholds``
   * - BR-7
     - Found by simulation. The locked bench's verdict is not monotonic in
       the fabric period, because its firmware loop, one weight sweep and
       the interrupt service, runs close to the update period. (a) In the
       ``workload`` run the epoch measurements lock to swap samples when
       the loop comes near 1,152 core cycles, and the latency figure never
       narrows to one value. (b) In the ``sweep`` run at 144 MHz, where the
       two clocks keep a fixed phase (3:1), faster weight sweeps make link
       1's first sweep after its update straddle that update. The firmware
       then waits in its planned straddle of the next update and reaches
       link 1 again only after the link's second update. From then on the
       bench keeps choosing link 1 and never reads the last sets of the
       other links.
     - serious
     - The thresholds are reported as pass maps over fabric periods, not
       as one threshold per run. The ``sweep`` run's miss at 144 MHz is
       listed in the README's open items.
     - ``make bridge-thresholds``, which writes the pass map of both runs
       at both grades; ``make bridge-response``, whose ``sweep`` run at
       6.944 ns fails at 20.833 ns

The measurements of release 1.5 were made at commit 47ead56, whose RTL is
that of cc7b40c, and release 1.4's are in the run record *Shortening the
AHB response* (commit f162bde). ``make bridge-response`` gives a register
read 5 ``fabric_clk`` cycles in both grades, against 6.955 on average at
160 MHz and 7 at 144 MHz in release 1.4, and a weight window read 6.05 on
average against 8.030 and 8.081. The measured saving per register read is
two cycles, more than the one of BR-6, because the acknowledgement toggle
also moved from edge 7 to edge 6. ``IRQ_STATUS``, ``IRQ_ENABLE`` and
``CODE_PHASE`` writes take as long as in release 1.4, 7 cycles at 160 MHz
and 8 at 144 MHz.

``make bridge-thresholds`` at the same commit gives the pass maps of BR-7.
At 20.833 ns the ``workload`` run passes in both grades, and the ``sweep``
run passes at 160 MHz and fails at 144 MHz. There the ``sweep`` run fails
at every scanned period from 19.4 to 21.5 ns, and its log at 20.833 ns
reports four weight sets that were never read consistently ("link 0 weight
set 2 was never read consistently"). The ``workload`` run at 160 MHz fails
at 22.0 and 22.5 ns because the latency never narrows ("latency of link 0
at ordinary samples only known to lie in 33 to 56" at 22.0 ns). It passes
from 23.0 to 26.95 ns apart from 26.35 to 26.65 ns, and fails from 27.0 ns. The scan
steps by 0.5 ns below the last 1 ns before its first fail, so it can miss a
narrower failing stretch there.

Scan capture order
------------------

Release 1.5's constraints were reviewed against the requirements' rule that
every timing exception has a reason that holds, mode by mode. SC-1 was found
so, after the release run, and is fixed in the constraints and the
integration notes; the layout does not change for it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC-1
     - The hold exception between ``core_clk`` and ``fabric_clk`` was
       sourced in every mode, with the reason that each crossing ends in a
       synchronizer or in a word held under a synchronized toggle. In a
       scan capture (``test_mode`` 1, ``scan_en`` 0) every register holds
       what the scan load put there, so nothing is held for the other
       side. The integration notes let a tester pulse both clock ports on
       one edge, and the ``core_clk`` tree reaches its registers 0.6 to
       1.3 ns after the ``fabric_clk`` tree, so the core side's transfer
       registers and synchronizer first stages could capture the fabric
       registers' new values where ATPG expects the old ones. No check in
       any mode timed those paths for hold.
     - serious
     - In ``shift`` the tester raises ``fabric_clk`` 20 ns after
       ``core_clk``, to within 2 ns, in shift and capture alike, and
       changes ``scan_en`` after a ``fabric_clk`` rise, so a capture clocks
       the core registers first. The shift constraints define that order
       and time the paths between the clocks for setup and hold, with no
       exception. ``func`` and ``mbist`` keep their bound and reason, and
       the crossing declarations and the reset constraints give each mode
       a reason that holds in it. The scan simulation pulses the clocks in
       the same order.
     - Sign-off timing of ``shift`` at every corner; ``make
       check-shift-order``, which also times the finished layout with both
       clocks on one edge (``tests/cases/shift_one_edge.sdc``) and must
       find hold misses from ``fabric_clk`` to ``core_clk``; ``make
       check-scan``
