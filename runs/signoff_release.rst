Sign-off from a clean checkout
==============================

This run is ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit
8099a46, with an empty build folder. It synthesized the frozen RTL, rebuilt
every layout stage on four threads, merged and filled the GDS, wrote the
views and ran the full sign-off, the BIST power run and the own checks.
The layout stages gave the same slack as ``freeze_build`` to the last
digit (setup +0.110 ns and hold +0.034 ns at the finish stage), and every
sign-off figure equals that of ``signoff_freeze``: setup +0.090 ns, hold
+0.034 ns, power 85.4 mW, IR 0.98%, 99.4% of lines and 99.2% of branches,
28 of 30 and 18 of 20 mutants. The record check held 25 figures to
``runs/signoff.csv``. The verdict as printed::

    PASS  gatesim      20 of 20 items passed, 1556 s
    PASS  ir           2 of 2 items passed, 1600 s
    PASS  mutants      2 of 2 items passed, 1868 s
    OPEN  drc          3 of 7 items passed, 3156 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN stap (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

The four open DRC items are the density rules M2.j, M3.j, M2Fil.h and
TM2.c of ``signoff/pending``. The whole run took about 80 minutes: 20 for
the layout, 12 for the GDS, 53 for sign-off with eight cores, and the
BIST power run and own checks after it.
