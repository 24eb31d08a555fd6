Rebuild at the frozen RTL
=========================

Every stage was rebuilt from synthesis after the last RTL change, the
constant-index writes of the sequencer's per-link counters (commit
32db50c). Synthesis gives 58,245 cells and 11,888 registers, 90 cells fewer
than before, so the outline came out at 2,376 x 1,584 um with a 396 um
keep-out, as in the first placement. Each stage took a few minutes on four
threads.

=============  ===========  ========  ===============  ==================================
Stage          Setup (ns)   TNS (ns)  Hold fast (ns)   Notes
=============  ===========  ========  ===============  ==================================
cts            0.313        0.000     0.037            113 spare groups before it
global route   0.136        0.000     0.037            151 tracks over on 122 gcell edges
detailed       0.110        0.000     0.034            0 violations, 0 antennas
eco            0.110        0.000     0.034            nothing left to repair
=============  ===========  ========  ===============  ==================================

Setup is the worst of ``func`` and ``mbist`` at the slow corner and hold
the worst at the fast corner. ``shift`` has 23.7 ns of setup slack and
0.066 ns of hold slack.

The final layout holds 79,972 cells without fill and decap (14,549
buffers, 2,942 delay cells and 1 antenna diode), 5,456 decap cells (4.43%
of the standard-cell area), 89,989 fill cells and the 16 RAMs. Utilization
by the requirements' rule is 61.2%, spare distance at most 142.3 um, and
core_clk skew 0.336 ns at the slow corner over 12,033 registers.

Sign-off's own timing on this layout, with ``--only`` on the timing checks,
gave setup +0.090 ns and hold +0.034 ns, with every slack, clock,
electrical, constraint and crossing item passing.
