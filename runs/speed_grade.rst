Closing the 160 MHz grade
=========================

Release 1.3's RTL met 6.25 ns at placement with ideal clocks in every class
but the RAM reads (run record *Release 1.3 timed at 6.25 ns*). Release 1.4
therefore keeps that RTL and changes only the constraints, the clock tree
around the RAMs and the outline. The layout was built with
``make gds THREADS=8`` at commit d917b3e and timed by the flow, by
``make endpoint-classes`` and by sign-off's timing check alone.

Fixes
-----

Constraints
  ``core_clk`` at 6.25 ns with 0.188 ns of setup uncertainty in ``func``,
  ``mbist`` and the layout mode. The BIST status outputs get half the
  functional period (3.125 ns) and the scan ports outside shift a quarter
  (1.5625 ns), in the SDC and in ``signoff/stap.toml`` alike. The crossing
  and reset bounds stay one core period. Every use of the old period
  changed in one commit (ff2ad15).

Designed skew at the RAMs
  Each RAM's clock pins now get an ``sg13g2_buf_8`` of their own, fed from
  the net of ``core_clk``'s tree whose arrival puts the pins 0.5 ns ahead of
  the mean arrival at the RAM's read capture registers
  (``flow/macro_clocks.tcl``). Release 1.3 instead delayed each covariance
  capture gate by two buffers. The clock tree stage measured these leads at
  the slow corner with estimated wires:

  ==========================  ===============  ===============
  RAM                         Release 1.3      Release 1.4
  ==========================  ===============  ===============
  Code RAMs, links 0 to 3     -0.03 to +0.02   +0.48 to +0.54
  Covariance pairs 0 to 3     +0.16 to +0.26   +0.47 to +0.56
  Snapshot RAMs               +0.02, +0.09     +0.54, +0.55
  Weight RAMs                 +0.04, +0.04     +0.75, +0.45
  ==========================  ===============  ===============

  Release 1.3's column is the extracted layout's (run record *Release 1.3
  timed at 6.25 ns*). The weight RAM a leads by 0.25 ns more than its
  target, because the script found no tree net within 600 um, with fanout
  to spare, that arrived closer to it.
  The RAMs' worst input path has +2.961 ns at the slow corner (BIST write
  data in ``mbist``) and +2.995 ns in ``func``, against +1.838 ns and
  +3.310 ns in release 1.3 timed at 6.25 ns.

Placement and repair at 6.25 ns
  The flow's repair now works at the new period, with its margins as they
  were (0.17 ns of setup margin).

Outline
  Frozen at d917b3e from the netlist synthesized at 6.25 ns, 1,207,550 um2
  of cells after the scan swap: 2,376 x 1,584 um with a keep-out of 396 um
  square, 52.03% starting utilization. Release 1.3's was 2,373 x 1,582 um.

Tried and dropped
  The first version of the RAM clock script looked for a tree net within
  250 um of each RAM's clock pin that arrived early enough. A fresh tree
  has no such net near the code RAMs, whose nearby nets are leaves, so the
  stage stopped. The script now takes nets within 600 um, hangs the long
  wire on the RAM's own buffer, placed beside the tree net's driver, and
  picks the net again from the measured lead.

No RTL change was needed, so neither NCO is re-timed and every edge that
the testbench observes (specification, section Bench-visible edges) is
release 1.3's.

Before and after, by class
--------------------------

Setup at the slow corner with 5% OCV in ``func`` (``mbist`` gives the same
figures), from ``make endpoint-classes`` on each finished layout at 6.25 ns.
Release 1.4 has no endpoint below zero, so its column gives each class's
worst slack.

=================================================  =======================  ============
Class                                              Release 1.3 at 6.25 ns   Release 1.4
=================================================  =======================  ============
RAM read                                           301 below 0, -0.277      +0.377
Correlator: carrier NCO and code reader into       29 below 0, -0.178       +0.422
despreader
NCO adders                                         7 below 0, -0.172        +0.629
Lanes                                              7 below 0, -0.087        +0.457
Clock gate enables                                 1 below 0, -0.082        +0.608
Engine multiply-accumulate                         2 below 0, -0.068        +0.431
Register file                                      1 below 0, -0.033        +0.556
Snapshot and weight store                          1 below 0, -0.011        above +0.7
=================================================  =======================  ============

The RAM reads are still the worst class, with 0.586 ns of skew in their
favour against 0.121 ns in release 1.3.

Hold at the fast corner, below 0.1 ns, in the finished layout:

==========  =====================================================  ===========
Mode        Classes                                                Worst (ns)
==========  =====================================================  ===========
``func``    74 scan, 5 scan shift into RAM capture registers,      +0.063
            1 epoch, 1 lane
``shift``   74 scan, 4 scan shift into RAM capture registers,      +0.063
            1 lane
``mbist``   53 RAM inputs, 77 scan, 5 scan shift into RAM capture  +0.037
            registers, 1 epoch, 1 lane
==========  =====================================================  ===========

No capture gate enable and no capture register in ``shift`` is within
0.1 ns, and the worst scan shift into a capture register has +0.070 ns in
``shift``. The RAM inputs in ``mbist`` are held to the flow's 0.15 ns of
extra hold uncertainty on the RAM clock pins, which sign-off does not add.

The locked testbench at 160 MHz
-------------------------------

Sign-off's bench check at 6.25 ns failed two of its twelve runs, and the
gate simulations of the same runs, while the RTL is release 1.3's. The
``workload`` run reported::

    ERROR at core cycle 81212: link 0 weight set 4 was never read consistently
    ERROR at core cycle 81536: SNAP_CYCLE or SWAP_CYCLE of update record 10 never read

and the ``sweep`` run::

    ERROR at core cycle 48823: link 0 dump 0 (sample 68) differs from the model
      dump part 3: 0xffffb599, expected 0xfffede63

The testbench's firmware reads every weight set, with ``UPDATE_COUNT``,
``SNAP_CYCLE`` and ``SWAP_CYCLE`` around it, and every dump over the AHB
port, so its pace is set by ``fabric_clk``. The dump was read at core cycle
48,823, after link 0's next dump at sample 135 had replaced its last three
words, and the weight sets that were never read had been replaced by the
link's next update. The runs below, all of the RTL with the locked
testbench, vary the testbench's fabric period (``+fabric_period_ns``, 20.85
ns by default) against the core period:

=========  ===========  ==================================  ====================
Run        Core (ns)    Fabric (ns), ratio                  Result
=========  ===========  ==================================  ====================
workload   6.944        20.85, 3.00                         pass
workload   6.7, 6.5     20.85, 3.11 and 3.21                pass
workload   6.25         18.75 to 20.75, 3.00 to 3.32        pass (six periods)
workload   6.25         20.8 to 20.85, 3.33 to 3.34         fail (three periods)
sweep      6.944        20.85, 3.00                         pass
sweep      6.25         18.75 and 19.1, 3.00 and 3.06       pass
sweep      6.25         19.4 to 20.85, 3.10 to 3.34         fail (six periods)
=========  ===========  ==================================  ====================

The result follows the ratio of the two periods only, as a simulation
without delays must, so the firmware falls behind once the core publishes
faster than about 3.3 (``workload``) or 3.1 (``sweep``) of its cycles per
fabric cycle. At 144 MHz the ratio is 3.00, so the ``sweep`` run had only 2 to
3% in hand. The bus and the publishing cadence are the specification's,
and a shorter read would move edges that the testbench observes, so the
RTL has no fix. The two runs stay in the bench at 6.25 ns and are listed in
``tb/pending``, with the gate simulations, coverage, mutants and the five
cycle goals that sign-off takes from the workload run. ``make
function-144`` runs sign-off's bench, gate simulation, coverage and mutant
checks with every run at 6.944 ns.

Sign-off's power and IR checks need a workload run that passes, so they
take the workload at 6.25 ns with ``fabric_clk`` at 20.75 ns, 0.4% faster
than the specification's. The core's sample stream and its activity are
the same, and only the firmware's reads fall on other core cycles.

Stages
------

=============  ===========  =========  ==========  =======  ==================
Stage          Setup (ns)   Hold (ns)  Overflow    DRC      Design area (um2)
=============  ===========  =========  ==========  =======  ==================
place_detail   +0.012       --         --          --       2,323,778
cts            +0.241       +0.039     --          --       2,471,657
route_global   +0.343       +0.050     213         --       2,489,094
route_detail   +0.377       +0.037     --          0        2,489,094
finish         +0.377       +0.037     --          0        2,489,094
sign-off       +0.405       +0.044     --          --       --
=============  ===========  =========  ==========  =======  ==================

Setup is at the slow corner in ``func`` and hold at the fast corner over
every mode; the place_detail figure has ideal clocks. Overflow is in tracks
over the adjusted capacity after global routing, 160 after its antenna
repair (release 1.3: 410 and 342 at 6.944 ns).
Sign-off's figure is from its timing check alone on this layout.

Cost
----

By the names the flow gives its cells, the finished layouts compare as
follows (count / area in um2):

=================================  ==================  ==================
Cells                              Release 1.3         Release 1.4
=================================  ==================  ==================
Synthesized logic, after resizing  57,012 / 1,207,862  57,289 / 1,213,242
Repair buffers                     10,202 / 80,717     10,568 / 85,692
Hold repair buffers                4,848 / 61,053      3,208 / 40,403
Clock tree buffers                 4,719 / 72,420      4,982 / 72,932
RAM clock buffers                  --                  16 / 378
Spares                             1,596 / 25,235      1,540 / 24,349
Design area with RAMs              2,499,390           2,489,094
=================================  ==================  ==================


Synthesis and setup repair at 6.25 ns cost 10,355 um2. The hold repair
placed 1,640 fewer buffers, 20,650 um2 less. Of the hold buffer chains
that end on a RAM pin there are 906 fewer (2,926 against 2,020), which the
RAM clock pins' earlier edge explains, and of the others 734 fewer. The
design is 10,296 um2 smaller than release 1.3's.

Power at the workload is 58.59 mW at 160 MHz in release 1.4's sign-off
(run record *Release 1.4*), against 54.95 mW for release 1.3 at 144 MHz,
7% more for an 11% faster clock, and 15.7 mW under the goal of 74.3 mW.
The fixes' power was not measured one by one.
Sign-off's hold slack at the fast corner is +0.044 ns, against +0.055 ns
in release 1.3, in ``mbist`` at a RAM's BIST input.
