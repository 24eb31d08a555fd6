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

Placed timing of this build, read by ``make timing`` with placement
parasitics and ideal clocks, is worse than at the first placement::

    TIMING place_detail func setup_wns -0.679 setup_tns -1.493 hold_wns -0.732 hold_tns -705.637
    TIMING place_detail shift setup_wns 24.458 setup_tns 0.000 hold_wns 0.228 hold_tns 0.000

Three endpoints miss, all ``u_regfile.rdata`` bits behind the register
read multiplexer, where a ``sg13g2_nor4_1`` drives a long wire (1.40 ns
for the cell and 0.91 ns for the buffer after it). The placement stage
repairs against the flow's constraints, in which ``test_mode`` is free, so
its repair chased paths of -5.5 ns from ``test_mode`` to reset pins and
left these. The repair after the clock tree closes them (+0.313 ns at the
tree, +0.090 ns in sign-off). The first placement met +0.070 ns on the
same floorplan (``place_first``), so the -0.35 ns bar at placement was met
then and is missed by this build. The flow was not changed for it, because
the routed layout meets timing in every mode and corner.
