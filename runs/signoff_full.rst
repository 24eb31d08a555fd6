Full sign-off of the filled layout
==================================

This run is ``make signoff`` on the layout of commit d0b5511 (the RTL of
commit d61a84f), with the testbench of commit d61a84f. It rebuilt the GDS
with density fill and ran every check of the sign-off command. The
excerpt below is its summary as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  grid         7 of 7 items passed, 195 s
    PASS  parasitics   3 of 3 items passed, 346 s
    ERROR coverage     1 of 2 items passed, 363 s
    PASS  electrical   28 of 28 items passed, 366 s
    PASS  corners      15 of 15 items passed, 368 s
    PASS  slack        60 of 60 items passed, 390 s
    PASS  constrained  26 of 26 items passed, 527 s
    PASS  exceptions   3 of 3 items passed, 527 s
    PASS  clocks       24 of 24 items passed, 530 s
    PASS  sdc          30 of 30 items passed, 530 s
    OPEN  bench        11 of 13 items passed, 604 s
    PASS  crossings    12 of 12 items passed, 634 s
    PASS  power        4 of 4 items passed, 736 s
    ERROR mutants      0 of 1 items passed, 854 s
    PASS  rtl          7 of 7 items passed, 857 s
    PASS  ir           2 of 2 items passed, 908 s
    PASS  lvs          13 of 13 items passed, 926 s
    PASS  routing      6 of 6 items passed, 1244 s
    PASS  macros       19 of 19 items passed, 1282 s
    FAIL  gatesim      14 of 18 items passed, 1346 s

The run ended with these lines::

    FAIL  drc          3 of 7 items passed, 2586 s
            fail rule/M2.j: Min. global Metal2 density [%]: 35.00
            fail rule/M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00
            fail rule/M3.j: Min. global Metal3 density [%]: 35.00
            fail rule/TM2.c: Min. global TopMetal2 density [%]: 25.00
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL stap (not signed off): 24 passed; failed: coverage, mutants, gatesim, drc, record; open: bench

DRC fails only on density: the RAMs take no fill, and TopMetal2 belongs
to the chip. The record check fails because ``runs/signoff.csv`` was never
written with ``--record``. Every other failure traces to the testbench,
not to the layout. Two
reset-probe runs fail on the bench's own edge bookkeeping ("the bench
presented the address at the wrong edge"), on the RTL and on both
netlists. Coverage cannot run while they fail. The mutant check runs the
workload on the RTL as Yosys reads it, and there the bench reads link 1's
start weights after that link's first update. The other seven runs pass
on the synthesized and the final netlist from every start state, memory
BIST among them.

The static drop at the workload was 0.44% on ``VDD`` and 0.89% on ``VSS``,
fed only at the ten TopMetal1 block pins. At 1.25 times the workload that
is 1.11% on ``VSS``, within the 2% of the specification.

Not checked: the project's scan shift simulation and four-state reset
simulation, which are not written yet.
