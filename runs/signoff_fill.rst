Sign-off with the new fill and placement
========================================

First run: working tree, commit 74a7258
---------------------------------------

``make signoff SIGNOFF_JOBS=8`` on the layout of ``place_modes`` with the
GDS filled from the free room (``gds_fill``). Its verdict::

    FAIL  electrical   25 of 28 items passed, 507 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _084064_/B 3.334 ns (at most 2.507), _084063_/Y 3.325 ns (at most 2.507)
    FAIL  drc          3 of 10 items passed, 2602 s
            fail rule/M2Fil.a1: 2058 of 'Min. Metal2:filler width = 1.00' ...
            fail rule/M2Fil.b: 1367 of 'Min. Metal2:filler space = 0.42' ...
            fail rule/M3Fil.a1: 704 ...   M3Fil.b: 453 ...
            fail rule/M4Fil.a1: 408 ...   M4Fil.b: 226 ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL stap (not signed off): 28 passed; failed: drc, electrical

The slew misses were the same at ``shift`` and ``mbist``. Every other
check passed, the global density rules of Metal2 and Metal3 and the
800 um window rule M2Fil.h among them, and so did every own check of the
final layout (utilization, spares, decap, clocks, IR, layers, four-state
reset, memory BIST and scan).

Fixes that followed: the ECO stage now repairs slew and load violations
(``place_modes``), and the fill leaves out every piece under the filler
width or space (``gds_fill``). The layout, GDS and views were rebuilt from
the ECO stage on.

Release run: clean checkout, commit ce69903
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a fresh clone
with an empty build folder. The layout stages gave the same slack as in
the working tree to the last digit. Its verdict::

    PASS  electrical   28 of 28 items passed, 814 s
    PASS  slack        60 of 60 items passed, 816 s
    PASS  lvs          13 of 13 items passed, 1181 s
    PASS  gatesim      20 of 20 items passed, 2581 s
    PASS  mutants      2 of 2 items passed, 2694 s
    OPEN  drc          3 of 4 items passed, 2774 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
    SIGNOFF OPEN stap (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in a clone outside the project's folder,
and ``record`` wrote ``runs/signoff.csv`` in this run. Figures: setup
+0.232 ns (slow), hold +0.048 ns (fast), power 85.4 mW, IR 0.82% (1.02% at
1.25 times), BIST power 80.9 mW (0.95 times) with 0.66% drop, 99.4% of
lines and 99.2% of branches, 28 of 30 and 18 of 20 mutants, utilization
60.6%, spares within 142.6 um, decap 4.46%, ``core_clk`` skew 0.211 ns at
the slow corner. Every own check passed, ``make check-layers`` among them.
