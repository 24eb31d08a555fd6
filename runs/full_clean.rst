Full run from synthesis
=======================

This run rebuilt every stage from synthesis after the scan pin fix, on an
outline of 2,388 x 1,592 um. Each back-end stage took under two minutes on
four threads, and the GDS merge with its fill about twelve.

=============  ===========  ============  ===============  =================================
Stage          Setup (ns)   TNS (ns)      Hold fast (ns)   Notes
=============  ===========  ============  ===============  =================================
cts            0.453        0.000         0.027            115 spare groups placed before it
global route   -1.159       -16.654       -0.071           first route, before repair
global route   0.011        0.000         0.027            after repair
detailed       -0.248       -1.712        0.027            0 violations, 0 antennas
eco            0.142        0.000         0.045            three rounds
=============  ===========  ============  ===============  =================================

Setup is the worst of ``func`` and ``mbist`` at the slow corner and hold
the worst at the fast corner. ``shift`` has over 22 ns of setup slack and
at least 0.065 ns of hold slack.

Global routing left 59 gcell edges over the adjusted capacity by 88
tracks, with free tracks on every one of them, and the detailed router
ended with no violation.

The final layout holds 79,790 cells without fill and decap (13,559
buffers, 2,856 delay cells for hold and 3 antenna diodes), 5,418 decap
cells (4.5% of the cell area), 93,197 fill cells and the 16 RAMs. The
utilization by the requirements' rule is 61.7%, against 52% at the start.

The first sign-off run on this layout found a tie cell and its net both
named ``spare_0_high``, which the netlist reader refuses. The tie cells
were renamed ``spare_N_tie_high`` and ``spare_N_tie_low_K``.
