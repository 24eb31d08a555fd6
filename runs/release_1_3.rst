Release 1.3
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` in a fresh
clone of commit 933767f, placed beside the project's own checkout so that
``lock`` compares against the locked files, with an empty build folder. The
run built the gated RTL from synthesis to its filled GDS and views, signed
it off, ran the power and IR of the BIST run and every own check of the
final layout. The layout is the same file as that of the working tree in
run record *Power recovery* (flow setup +0.396 ns at the slow corner, hold
+0.030 ns at the fast corner, decap 4.50%, 5,483 cells).

The floorplan stage derived the outline from the gated netlist::

    netlist cells after scan swap       1201557 um2
    macros                              1052092 um2, 1285852 with 10 um halos
    free area needed at 52%            2310687 um2
    height sqrt((free + halos) / (1.50 - 0.0625)) = 1581.8 um
    derived outline 2373.00 x 1582.00 um, keep-out 395.50 um square (not used)
    fixed outline 2373.00 x 1582.00 um, keep-out 395.50 um square
    starting utilization 51.97% of 2311814 um2

``flow/settings.tcl`` fixes that outline. Release 1.1's netlist had
1,220,447 um2 of cells after the scan swap, and the gated one has 1.5% less.

Sign-off
--------

::

    PASS  crossings    12 of 12 items passed, 607 s
    PASS  slack        60 of 60 items passed, 840 s
    PASS  lvs          13 of 13 items passed, 988 s
    PASS  coverage     3 of 3 items passed, 1349 s
    PASS  bench        16 of 16 items passed, 1504 s
    PASS  power        4 of 4 items passed, 1786 s
    PASS  gatesim      24 of 24 items passed, 2282 s
    PASS  ir           2 of 2 items passed, 2346 s
    PASS  mutants      2 of 2 items passed, 2568 s
    OPEN  drc          3 of 4 items passed, 3177 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1186.50, 791.00) in stap [open: tool: ...]
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stap (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The goals hold the workload's power to 74.3 mW at most (54.951 mW) beside
the throughput goals and the die area. TM2.c was tried again with sign-off
1.6d on the new layout and still holds the block alone to the chip's global
TopMetal2 density, so its ``tool:`` row in ``tb/pending`` stands and ``make
check-layers`` stands in for it.

=================  ==========  ==========  ==========  ==========  ==========  ==========
Mode               Slow setup  Slow hold   Typ setup   Typ hold    Fast setup  Fast hold
=================  ==========  ==========  ==========  ==========  ==========  ==========
``func``           +0.411      +0.240      +2.152      +0.130      +2.420      +0.055
``shift``          +24.850     +0.240      +26.322     +0.130      +27.167     +0.058
``mbist``          +0.411      +0.228      +2.153      +0.130      +2.420      +0.055
=================  ==========  ==========  ==========  ==========  ==========  ==========

Sign-off reads the setup slack 0.015 ns better than the flow did
(+0.411 against +0.396 ns). Coverage is 98.61% of lines and 98.71% of
branches. The mutant check caught 26 of 30 mutants and 17 of 20 in control
logic, at bars of 85% and 70%. Its seven survivors and what catches each
are in run record *Mutant index*; ``make check-extra`` (an extra bench at the
ports) and ``make check-activity`` catch all of them but survivor 27,
which changes nothing that the specification defines. Both ran on the same
RTL after this run and passed, each with its bad cases.

The sample register's gate, whose enable is the decode of the
``sample_valid`` port (design review PWR-4), stands at x = 40.3 um, and the
flow's timing of the final database gives its enable +1.55 ns of setup at
the slow corner and +0.63 ns of hold at the fast corner, under the port's
2.8 ns budget.

Release bars
------------

``signoff run signoff/stap.toml --release`` was then run once on the same
build, with its own output folder, in 39 minutes. At the release bars
nothing may be open, so the pending TM2.c item fails there::

    FAIL  drc          3 of 4 items passed, 1664 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1186.50, 791.00) in stap [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL stap (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Release 1.3 is therefore not signed off. Every other check passed at the
release bars, and the record held the run to the 25 figures that the
``--record`` run had just written.

Own checks
----------

Every own check of the final layout passed in the same run:

============================================  ===================================================
Check                                         Result
============================================  ===================================================
``make power-mbist``, ``make check-ir``       BIST 46.98 mW, 0.85 times the workload; drop
                                              0.49% at the workload, 0.62% at 1.25 times it,
                                              0.55% in BIST (limit 2%)
``make check-spares``                         114 of 114 groups count, farthest cell 140.3 um
                                              from a counted group (limit 150 um)
``make check-decap``                          4.44% of the standard-cell area (at least 4%)
``make check-clocks``                         ``core_clk`` 12,053 registers, skew 0.351 ns at
                                              the slow corner; largest clock slew 0.211 ns
``make check-layers``                         nothing on TopVia2 or TopMetal2, no shape in the
                                              keep-out or outside the die
``make check-layout``                         16 macros, 232 pins, final utilization 62.3%,
                                              eight chains of 1,687 and 97 flops
``make check-reset-x``                        both runs pass, the second from all ones in the
                                              128 BIST compare flops; ``MBIST_STATUS`` reads 0
``make check-mbist``                          ``MBIST_STATUS`` 0x1 after 20,503 core cycles
``make check-scan``                           every chain shifts, 0 unknown bits in 4 capture
                                              patterns, on the final and the placed netlist
``make check-lef``, ``make check-liberty``    232 pins, the L-shaped OVERLAP; latency 1.902,
                                              1.225 and 0.839 ns for ``core_clk`` as the
                                              integration notes give it
``make check-activity``                       every RAM's accesses at ``A_MEN`` as scheduled
============================================  ===================================================

The whole run took 83 minutes. After it, ``make power-breakdown`` and
``make spares-ir`` wrote the power tables of run record *Power recovery*
and the page *Spare cells and supply* from its results, and ``make
picture-final`` drew ``doc/layout.png``. The spare page's script first
failed on this run, because the worst ``VSS`` pin's name has escaped
brackets in the drop table; it now compares names without the escapes, and
its bad case still fails as it must.

Second clean-checkout run
-------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8``, without ``--record``, in a
fresh clone of commit 89a944d placed beside the project's own checkout,
with an empty build folder. Between 933767f and 89a944d only documents,
records, the CI's design checks and order, the spare and IR page and the
extra bench changed. The run rebuilt the layout from synthesis and took 99
minutes::

    PASS  slack        60 of 60 items passed, 932 s
    OPEN  drc          3 of 4 items passed, 3652 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN stap (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

The record check held the run to the 25 figures of the ``--record`` run at
933767f, and all 25 matched. The open drc item is TM2.c again, tried once
more with sign-off 1.6d. Every own check passed: BIST power 46.98 mW (0.85
times the workload), decap 4.44%, ``core_clk`` skew 0.351 ns at the slow
corner over 12,053 registers, ``MBIST_STATUS`` 0x1 with done set at core
cycle 20,503, and the reset, scan, activity and extra-bench checks.
