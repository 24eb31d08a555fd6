Release 1.4
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` in a fresh
clone of commit ef761d2, placed beside the project's own checkout so that
``lock`` compares against the locked files, with an empty build folder. The
run built release 1.3's RTL with the 160 MHz grade's constraints from
synthesis to its filled GDS and views, signed it off, ran the power and IR
of the BIST run and every own check of the final layout. Its final DEF is
the same file, by its SHA-256, as that of the layout in run record
*Closing the 160 MHz grade*.

The floorplan stage derived the outline from the netlist synthesized at
6.25 ns::

    netlist cells after scan swap       1207550 um2
    macros                              1052092 um2, 1285852 with 10 um halos
    free area needed at 52%            2322212 um2
    height sqrt((free + halos) / (1.50 - 0.0625)) = 1584.3 um
    derived outline 2376.00 x 1584.00 um, keep-out 396.00 um square (not used)
    fixed outline 2376.00 x 1584.00 um, keep-out 396.00 um square
    starting utilization 52.03% of 2320916 um2

``flow/settings.tcl`` fixes that outline, which fits the locked ceiling of
2,385 x 1,590 um.

Sign-off
--------

::

    PASS  slack        60 of 60 items passed, 302 s
    PASS  lvs          13 of 13 items passed, 1229 s
    OPEN  coverage     1 of 2 items passed, 1472 s
            error run: run test=workload,period_ns=6.25 of stap_tb does not pass: BENCH FAIL, after: ERROR at core cycle 81212: link 0 weight set 4 was never read consistently; ...
    OPEN  bench        14 of 16 items passed, 1498 s
            fail run/test=workload,period_ns=6.25: BENCH FAIL, after: ERROR at core cycle 81212: link 0 weight set 4 was never read consistently; ...
            fail run/test=sweep,period_ns=6.25: BENCH FAIL, after: ERROR at core cycle 48823: link 0 dump 0 (sample 68) differs from the model; ...
    OPEN  mutants      0 of 1 items passed, 1834 s
    PASS  power        4 of 4 items passed, 2240 s
    OPEN  gatesim      20 of 24 items passed, 2377 s
    PASS  ir           2 of 2 items passed, 2533 s
    OPEN  drc          3 of 4 items passed, 3193 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1188.00, 792.00) in stap [open: tool: ...]
    OPEN  goals        2 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stap (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, drc, goals; not applicable: frozen, rebuilt, levels, faults, record

Timing, layout, power and IR close at 160 MHz. Every open item is in
``tb/pending``: TM2.c as a fault of the check for a block (``tool:``, tried
again with sign-off 1.6d and still reported, ``make check-layers`` stands
in), and the locked testbench's ``workload`` and ``sweep`` runs with all
that depends on them. Those two runs miss because the testbench's firmware
falls behind the core at 160 MHz over the 48 MHz AHB port (run record
*Closing the 160 MHz grade*). Their gate simulations on the synthesized and
final netlists miss the same way, coverage and the mutant check need every
run to pass, and five of the seven goals are figures that sign-off takes
from the workload run. The two goals it could judge passed: die area
3,763,584 um2 (at most 3,792,150) and power 58.587 mW at the workload (at
most 74.3). The record has 16 figures, against 25 for release 1.3, because
the workload run's figures are missing.

Power and IR take the workload at 6.25 ns with ``fabric_clk`` at 20.75 ns,
0.4% faster than the specification's, because a run that fails gives no
activity. The stream window was 114,901 ns, and the power splits into
44.25 mW internal, 14.31 mW switching and 0.03 mW leakage, with 13.30 mW in
the clock network and 13.80 mW in the RAMs.

=================  ==========  ==========  ==========  ==========  ==========  ==========
Mode               Slow setup  Slow hold   Typ setup   Typ hold    Fast setup  Fast hold
=================  ==========  ==========  ==========  ==========  ==========  ==========
``func``           +0.405      +0.256      +1.669      +0.141      +1.862      +0.070
``shift``          +24.138     +0.256      +25.845     +0.141      +26.824     +0.070
``mbist``          +0.405      +0.135      +1.668      +0.087      +1.861      +0.044
=================  ==========  ==========  ==========  ==========  ==========  ==========

Sign-off reads the setup slack 0.028 ns better than the flow did (+0.405
against +0.377 ns), with ``core_clk`` at 6.25 ns and 0.188 ns of setup
uncertainty. Release 1.3 had +0.411 ns at 6.944 ns.

Release bars
------------

``signoff run signoff/stap.toml --release`` was then run once on the same
build, with its own output folder, in 35 minutes. At the release bars
nothing may be open, so every pending item fails there::

    FAIL  bench        14 of 16 items passed, 1318 s
    FAIL  drc          3 of 4 items passed, 1520 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1188.00, 792.00) in stap [open: tool: ...]
    ERROR mutants      0 of 1 items passed, 1534 s
    ERROR coverage     1 of 2 items passed, 1536 s
    FAIL  gatesim      20 of 24 items passed, 2059 s
    ERROR goals        2 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL stap (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, drc, goals; not applicable: frozen, rebuilt, levels, faults

Release 1.4 is therefore not signed off. Every other check passed at the
release bars, and the record held the run to the figures that the
``--record`` run had just written.

Own checks
----------

The own checks ran in the same run from ef761d2, and the two that failed
there ran again on the same build from commit 106cf9f, whose changes touch
no input of synthesis, layout or sign-off:

* ``make check-liberty`` failed because the integration notes still gave
  release 1.3's clock latencies. The notes now give release 1.4's, and the
  check passed on the same models.
* ``make check-activity`` failed because the locked testbench's workload
  misses at 6.25 ns with its default ``fabric_clk`` of 20.85 ns, although
  every probe passed (``activity: PASS``). It now runs the workload with
  ``fabric_clk`` at 20.75 ns, as sign-off's power run does, and passed.
* ``make check-clocks`` passed in the run, but its register skew of
  0.928 ns counted the RAMs' clock pins, whose lead is designed. The clock
  report now leaves the RAMs out: 0.308 ns over the 12,029 registers.
* ``make function-144`` failed, because under the block's name the 160 MHz
  grade's pending rows stood over its 144 MHz runs, which pass. It now runs
  under ``signoff/grade_144.toml``, the block's configuration under a name
  of its own, and passed: bench 16 of 16, gate simulation 24 of 24,
  coverage 98.61% of lines and 98.71% of branches, and mutants 26 of 30
  and 17 of 20 in control logic, with the same seven survivors as release
  1.3.

============================================  ===================================================
Check                                         Result
============================================  ===================================================
``make power-mbist``, ``make check-ir``       BIST 50.70 mW, 0.87 times the workload; drop
                                              0.53% at the workload, 0.67% at 1.25 times it,
                                              0.32% in BIST (limit 2%)
``make check-spares``                         110 of 110 groups count, farthest cell 141.9 um
                                              from a counted group (limit 150 um)
``make check-decap``                          4.45% of the standard-cell area (at least 4%)
``make check-clocks``                         ``core_clk`` 12,029 registers, skew 0.308 ns at
                                              the slow corner; largest clock slew 0.224 ns
``make check-layers``                         nothing on TopVia2 or TopMetal2, no shape in the
                                              keep-out or outside the die
``make check-layout``                         16 macros, 232 pins, final utilization 61.6%,
                                              eight chains of 1,687 and 97 flops
``make check-reset-x``                        both runs pass, the second from all ones in the
                                              128 BIST compare flops; ``MBIST_STATUS`` reads 0
``make check-mbist``                          ``MBIST_STATUS`` 0x1 after 20,503 core cycles at
                                              6.25 ns
``make check-scan``                           every chain shifts, 0 unknown bits in 4 capture
                                              patterns, on the final and the placed netlist
``make check-lef``, ``make check-liberty``    232 pins, the L-shaped OVERLAP; latency 1.469,
                                              0.949 and 0.657 ns for ``core_clk`` as the
                                              integration notes give it (second run)
``make check-activity``                       every RAM's accesses at ``A_MEN`` as scheduled
                                              (second run)
``make check-extra``                          the rate walk and count runs pass at 6.25 ns
``make check-grade-144``                      workload, resets and update_reset pass at 6.944 ns
``make function-144``                         bench, gate simulation, coverage and mutants pass
                                              with every run at 6.944 ns (second run)
============================================  ===================================================

The record run took 82 minutes to the end of sign-off and its BIST power
run. ``make spares-ir`` then wrote the page *Spare cells and supply* from
its results, and ``make picture-final`` on the same layout drew
``doc/layout.png``.
