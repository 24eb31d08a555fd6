Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`` in a fresh
clone of commit a1d519e, placed beside the project's own checkout so that
``lock`` compares against the locked files, with an empty build folder. The
layout stages gave the same slack as the working-tree layout of run record
*Layout on the outline of 52% starting utilization* to the last digit
(finish +0.188 ns setup at the slow corner, +0.047 ns hold at the fast
corner), and the routed repair stopped after its first round. The run then
wrote the GDS, the hand-off views, the full sign-off, the BIST power run and
every own check.

Verdict
-------

The sign-off part of ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        60 of 60 items passed, 607 s
    PASS  lvs          13 of 13 items passed, 1074 s
    PASS  bench        15 of 15 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1683 s
    PASS  gatesim      22 of 22 items passed, 1884 s
    PASS  mutants      2 of 2 items passed, 2160 s
    OPEN  drc          3 of 4 items passed, 2868 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1192.50, 795.00) in stap [open: tool: ...]
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stap (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/stap.toml --release`` was then run once on the same
build, with its own output folder. At the release bars nothing may be open,
so the pending TM2.c item fails there::

    FAIL  drc          3 of 4 items passed, 1797 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL stap (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore not signed off. TM2.c was tried again on this
layout with sign-off 1.6d and still holds the block alone to the chip's
global TopMetal2 density, so its ``tool:`` row stands. ``make check-layers``
passed on the final GDS: nothing on TopVia2 or TopMetal2, and no shape in
the keep-out or outside the die.

Worst slack by mode and corner
------------------------------

==========  ==============  ===============  ===============
Mode        Corner          Setup (ns)       Hold (ns)
==========  ==============  ===============  ===============
``func``    slow            +0.170           +0.189
``func``    typical         +2.316           +0.098
``func``    fast            +2.531           +0.045
``shift``   slow            +24.115          +0.255
``shift``   typical         +25.887          +0.139
``shift``   fast            +26.894          +0.068
``mbist``   slow            +0.170           +0.189
``mbist``   typical         +2.316           +0.098
``mbist``   fast            +2.531           +0.045
==========  ==============  ===============  ===============

The worst setup path is still a covariance RAM's read through the memory
bypass multiplexer (``u_cov_pair3.u_ram_a`` to ``rdata[32]``), and the
worst hold path a RAM's BIST write enable at the fast corner
(``u_weight_store.u_ram_a.bist_write_q``).

Figures before and after
------------------------

=======================================  =====================  =====================
Figure                                   0274687 (release 1.0)  a1d519e (release 1.1)
=======================================  =====================  =====================
Die                                      2,376 x 1,584 um       2,385 x 1,590 um
Die area                                 3,763,584 um2          3,792,150 um2
Starting utilization                     52.58%                 51.97%
Cells after synthesis                    60,446                 60,446
Design area after the back end           2,516,477 um2          2,508,740 um2
Routed repair rounds, nets rerouted      3, 7,428               1, 2,885
Setup, slow corner                       +0.134 ns              +0.170 ns
Hold, fast corner                        +0.050 ns              +0.045 ns
Power at the workload                    86.9 mW                87.4 mW
Static IR drop at the workload, VDD      0.56%                  0.56%
Static IR drop at the workload, VSS      0.48%                  0.72%
Static IR drop at 1.25 x workload        0.69%                  0.90%
BIST power against the workload          0.94 x (81.8 mW)       0.94 x (82.2 mW)
Line and branch coverage                 99.4%, 99.0%           99.4%, 99.0%
Mutants caught, all and control          28 of 30, 18 of 20     28 of 30, 18 of 20
Bench runs in sign-off                   15 of 15               15 of 15
Gate simulation                          22 of 22               22 of 22
Utilization after the back end           62.8%                  61.7%
Farthest cell from a spare group         142.1 um               142.0 um
Decap share                              4.44%                  4.42%
``core_clk`` skew, slow corner           0.214 ns               0.254 ns
Unknown bits in scan capture             0                      0
=======================================  =====================  =====================

The release-1.0 starting utilization is given by the rule of this release,
which leaves out the hold-repair allowance; the floorplan stage printed
53.2% then. The result of the routed repair is no worse for stopping
early: the one round met every target, and setup at sign-off is 36 ps
better.

The worst ``VSS`` drop moved from (1,195.4, 1,553.3) um to a hold buffer
at (25.9, 797.8) um, west of the first strap pair, where the ``VSS`` rails
run 70 um to the nearest strap. That place lies among the buffers on the
sample inputs, in the channel of the weight RAMs. The rise was not
investigated further, and both rails stay within half of the
specification's limits.

Own checks
----------

Every own check passed: utilization and pins (61.7%), spares (117 groups,
142.0 um), decap (4.42%), clock trees (``core_clk`` skew 0.254 ns at the
slow corner), IR (0.897% at 1.25 times, BIST 0.94 times with 0.632% drop),
layers, four-state reset, memory BIST on the final netlist
(``MBIST_STATUS`` 0x00000001 after 20,507 core cycles, done 1, fail 0),
scan (8 chains, 0 unknown bits, both netlists equal), the LEF abstract,
the timing models and the RAM and register activity, which now also checks
the edges of the engine's weight reads. The hand-off folder holds every
view that ``doc/integration.rst`` lists, and the models' clock latencies
equal the figures there.

The continuous integration run (``.ci/run`` with an empty ``HOME``) on a
fresh clone of commit a1d519e passed in 19 minutes. Its floorplan check
read 51.97% on the new outline, and the outline of release 1.0 failed it
as it must.

What was not run
----------------

In the ``--release`` run the kit's extra DRC rules were not run, because the
sign-off command leaves them out for a release of over 10,000 cells. The
``make signoff`` run gave no such note. The kit's stricter antenna deck was
not run. The clock-tree skew rose from
0.214 to 0.254 ns at the slow corner, and its cause was not looked into;
sign-off's clock checks passed. The timing views were written in one run
a corner, as before, so the fast view does not carry slow delays; the
check of the models compares their latencies with the integration notes,
but not their clock-to-output delays between corners.
