Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`` in a fresh
clone of commit b370dc5, placed beside the project's own checkout so that
``lock`` compares against the locked files, with an empty build folder. The
run rebuilt release 1.1 from synthesis to its filled GDS and views, signed it
off with its own checks, and then built the ECO on release 1.1's final
database, its GDS and views, and signed that off with
``signoff/stap_eco.toml`` and the own checks.

Release 1.1 rebuilt
-------------------

The rebuilt layout gave release 1.1's flow figures to the last digit
(finish +0.188 ns setup at the slow corner, +0.047 ns hold at the fast
corner), and its sign-off ended as in run record *Release 1.1*::

    OPEN  drc          3 of 4 items passed, 2940 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN stap (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every own check of release 1.1 passed again.

The ECO
-------

The ECO layout of the clean run is the same file as that of the working
tree in run record *Overrun interrupt ECO*. Its sign-off::

    PASS  slack        60 of 60 items passed, 252 s
    PASS  frozen       9 of 9 items passed, 435 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  lvs          13 of 13 items passed, 1085 s
    PASS  rtl          7 of 7 items passed, 1278 s
    PASS  bench        16 of 16 items passed, 1356 s
    PASS  ir           2 of 2 items passed, 2344 s
    PASS  gatesim      24 of 24 items passed, 2391 s
    PASS  mutants      2 of 2 items passed, 2619 s
    OPEN  drc          3 of 4 items passed, 3429 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1192.50, 795.00) in stap [open: tool: ...]
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stap_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The goals hold the ECO to no cell added, removed, moved or resized and to
43 rerouted nets, the nets whose pins changed. ``frozen`` keeps the ports,
pins, pin order, outline, placement, base layers, clock tree, TopVia1 and
TopMetal1 of release 1.1.

Release bars
------------

``signoff run signoff/stap_eco.toml --release`` was then run once on the
same build, with its own output folder. At the release bars nothing may be
open, so the pending TM2.c item fails there::

    FAIL  drc          3 of 4 items passed, 1591 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1192.50, 795.00) in stap [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL stap_eco (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

Release 1.2 is therefore not signed off. TM2.c was tried again on the ECO
layout with sign-off 1.6d and still holds the block alone to the chip's
global TopMetal2 density, so its ``tool:`` row stands. ``make
check-layers`` passed on the ECO's GDS: nothing on TopVia2 or TopMetal2,
and no shape in the keep-out or outside the die.

Own checks
----------

Every own check of the ECO passed in the same run:

============================================  ===================================================
Check                                         Result
============================================  ===================================================
``make eco-compare-gds``                      Metal1 to Metal5 and Via1 to Via4 differ, with the
                                              fill of Metal2 to Metal5; base layers, TopVia1 and
                                              TopMetal1 the same, no cell placed differently
``make eco-check-scan-bad``                   held in reset, no unknown bit; reset by the core
                                              reset alone, 2 unknown bits, failed as it must
``make eco-check-views``                      the LEF abstract holds release 1.1's 232 pins and
                                              shapes; all 1,078 tables of each timing model differ
                                              in value, as the clock latency does
``make check-layout``                         pass, 61.7% utilization
``make check-spares``                         pass, 16 of 1,170 spare cells used, 117 of 117
                                              groups count, 142.0 um
``make check-decap``                          pass, 4.42%
``make check-clocks``                         pass
``make check-layers``                         pass
``make check-reset-x``                        pass
``make check-mbist``                          pass, ``MBIST_STATUS`` 0x00000001
``make check-lef``, ``make check-liberty``    pass, against the release 1.2 latency rows
``make check-ir``                             pass, 0.718% at the workload, 0.898% at 1.25 times,
                                              BIST 0.94 times the workload's power
``make check-activity`` (patched RTL)         pass
============================================  ===================================================

``make eco-check-scan``, the scan simulation of every chain of the ECO
netlist against release 1.1's placed netlist, did not run: an edit of
``mk/eco.mk`` before commit b370dc5 had dropped its rule, and the target
passed as an empty one. The next commit restores the rule, and the check
was then run on the build of this run: every chain shifts as the chain file
gives it, and the capture of 4 patterns has no unknown bit and equals that
of release 1.1's placed netlist. The held case of ``eco-check-scan-bad``,
which shifts the same chains in the ECO netlist, had passed in the run.

The sub-make of the ECO's checks warns that it overrides the recipes of
release 1.1's stages for ``build/eco``. It runs with the finished layout
taken as it stands, so none of those recipes ran.

Figures
-------

The ECO's figures from ``runs/signoff.csv`` and the own checks, with
release 1.1's from the same run:

======================================  ==============  ==============
Figure                                  Release 1.1     Release 1.2
======================================  ==============  ==============
Setup slack, slow corner                +0.170 ns       +0.170 ns
Hold slack, fast corner                 +0.045 ns       +0.045 ns
Power at the workload                   87.40 mW        87.40 mW
Static IR drop at the workload          0.718%          0.718%
Static IR drop at 1.25 x the workload   0.897%          0.898%
BIST power                              82.17 mW        82.18 mW
Registers                               11,888          11,890
Cells added, removed, moved, resized    --              0, 0, 0, 0
Nets rerouted                           --              43
======================================  ==============  ==============

Worst slack of the ECO by mode and corner:

==========  ==============  ===============  ===============
Mode        Corner          Setup (ns)       Hold (ns)
==========  ==============  ===============  ===============
``func``    slow            +0.170           +0.189
``func``    typical         +2.315           +0.098
``func``    fast            +2.530           +0.045
``shift``   slow            +24.118          +0.255
``shift``   typical         +25.889          +0.139
``shift``   fast            +26.896          +0.068
``mbist``   slow            +0.170           +0.189
``mbist``   typical         +2.315           +0.098
``mbist``   fast            +2.530           +0.045
==========  ==============  ===============  ===============

``doc/spares_ir.rst``, ``doc/layout.png`` and ``doc/eco_nets.png`` come
from this run's ECO layout and sign-off.
