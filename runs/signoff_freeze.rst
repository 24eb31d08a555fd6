Sign-off at the frozen RTL
==========================

This run is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit
0e10e6f, on the layout of ``freeze_build``. It ran every check of the
sign-off command on the filled GDS in 42 minutes, wrote
``runs/signoff.csv``, and then ran the BIST power run and the project's
own checks. The summary as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  crossings    12 of 12 items passed, 459 s
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  parasitics   3 of 3 items passed, 490 s
    PASS  electrical   28 of 28 items passed, 490 s
    PASS  corners      15 of 15 items passed, 491 s
    PASS  slack        60 of 60 items passed, 492 s
    PASS  bench        14 of 14 items passed, 672 s
    PASS  lvs          13 of 13 items passed, 780 s
    PASS  exceptions   3 of 3 items passed, 1347 s
    PASS  constrained  26 of 26 items passed, 1348 s
    PASS  clocks       24 of 24 items passed, 1348 s
    PASS  sdc          30 of 30 items passed, 1348 s
    PASS  macros       19 of 19 items passed, 1425 s
    FAIL  gatesim      20 of 22 items passed, 1485 s
            fail pending/*/test=resets: nothing fails under the pending row stap:gatesim:*/test=resets: remove the row
            fail pending/*/test=random_resets,seed=1: nothing fails under the pending row ...: remove the row
    PASS  routing      6 of 6 items passed, 1559 s
    PASS  power        4 of 4 items passed, 1642 s
    PASS  rtl          7 of 7 items passed, 1658 s
    PASS  ir           2 of 2 items passed, 1808 s
    PASS  mutants      2 of 2 items passed, 1850 s
    OPEN  drc          3 of 7 items passed, 2529 s
            fail rule/M2.j: Min. global Metal2 density [%]: 35.00
            fail rule/M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00
            fail rule/M3.j: Min. global Metal3 density [%]: 35.00
            fail rule/TM2.c: Min. global TopMetal2 density [%]: 25.00
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row stap:record: remove the row
    SIGNOFF FAIL stap (not signed off): 27 passed; failed: gatesim, record; open: drc

Every bench run now passes on the RTL and on the synthesized and final
netlists from each start state. The three rows that no longer failed were
removed from ``signoff/pending``, so the only open items are the four
density rules. The kit's density deck read Metal2 at 28.31% and Metal3 at
30.65%, with Metal1 at 42.3% and Activ at 35.2%.

=========================  =============  ============
Figure                     Last run       This run
=========================  =============  ============
setup slack, slow          +0.278 ns      +0.090 ns
hold slack, fast           +0.006 ns      +0.034 ns
power                      69.4 mW        85.4 mW
IR drop at the workload    0.89%          0.98%
lines, branches covered    not measured   99.4%, 99.2%
mutants, control mutants   run failed     28/30, 18/20
=========================  =============  ============

Power now covers only the workload's stream of 384 samples (127.7 us),
where the last run averaged the whole run with its configuration and code
loading, so the two power figures are not alike.

The BIST power run (``make power-mbist``) measured 80.8 mW and a 0.86%
drop over the 142 us of March C-, 0.95 times the workload's power. The own
checks then printed::

    utilization: 61.2% (1426806 um2 of cells in 2332311 um2 left by macros, halos and keep-out)
    farthest cell from a spare group: 142.3 um (limit 150 um), 0 cells beyond
    decap: 5456 cells, 63275 um2, 4.43% of 1426806 um2 of standard cells (least 4%)
    core_clk   slow    12033 registers, insertion 1.937 to 2.273 ns, skew 0.336 ns
    IR drop: 0.985% at the workload, 1.231% at 1.25 times it (limit 2.0%)
    BIST power: 80.84 mW against 85.44 mW in the workload, 0.95 times (limit 1.25)
    reset-x: 933 core and 310 fabric cycles after release, 0 errors
    mbist: MBIST_STATUS 0x00000001, done 1, fail 0, RAM fail bits 15 to 0 0000000000000000
    scan: capture pattern 4 of 4 equal

Not checked here: timing of the scan chains beyond sign-off's ``shift``
mode, and the RAM outputs' path into scan capture, which stays unknown
because the RAMs are off in ``test_mode``.
