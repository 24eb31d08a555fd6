Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`` in a fresh
clone of commit 0274687, placed beside the project's own checkout so that
``lock`` compares against the locked files, with an empty build folder. The
layout stages gave the same slack as the working-tree layout of run record
*Layout of the memory bypass netlist* to the last digit (finish +0.163 ns
setup at the slow corner, +0.059 ns hold at the fast corner). The run then
wrote the GDS, the hand-off views, the full sign-off, the BIST power run and
every own check.

Verdict
-------

The sign-off part of ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        60 of 60 items passed, 1139 s
    PASS  lvs          13 of 13 items passed, 1525 s
    PASS  power        4 of 4 items passed, 1679 s
    PASS  ir           2 of 2 items passed, 2074 s
    PASS  gatesim      22 of 22 items passed, 2203 s
    PASS  mutants      2 of 2 items passed, 2375 s
    OPEN  drc          3 of 4 items passed, 3016 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stap (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/stap.toml --release`` was then run once on the same
build, with its own output folder. At the release bars nothing may be open,
so the pending TM2.c item fails there::

    FAIL  drc          3 of 4 items passed, 1502 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL stap (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is therefore not signed off. TM2.c was tried again with
sign-off 1.6d and still holds the block alone to the chip's global
TopMetal2 density, so its ``tool:`` row stands. ``make check-layers``
passed on the final GDS: nothing on TopVia2 or TopMetal2, and no shape in
the keep-out or outside the die.

Worst slack by mode and corner
------------------------------

==========  ==============  ===============  ===============  ==============================================
Mode        Corner          Setup (ns)       Hold (ns)        Worst setup path
==========  ==============  ===============  ===============  ==============================================
``func``    slow            +0.134           +0.202           ``u_cov_pair3.u_ram_a`` ``A_DOUT[0]`` to ``rdata[0]``
``func``    typical         +2.265           +0.109           ``epoch`` to ``u_epoch_in.epoch_port``
``func``    fast            +2.507           +0.050           ``epoch`` to ``u_epoch_in.epoch_port``
``shift``   slow            +23.810          +0.272           ``scan_en`` to a despreader ``SCE``
``shift``   typical         +25.652          +0.149           as at slow
``shift``   fast            +26.748          +0.073           as at slow
``mbist``   slow            +0.134           +0.202           as ``func``
``mbist``   typical         +2.265           +0.109           as ``func``
``mbist``   fast            +2.507           +0.050           as ``func``
==========  ==============  ===============  ===============  ==============================================

The worst setup path is now a RAM read through the memory bypass
multiplexer, as review case R3-2 expected. The worst hold path is a RAM's
BIST enable at the fast corner.

Figures before and after
------------------------

=======================================  =====================  =====================
Figure                                   ce69903 (earlier)      0274687 (release 1.0)
=======================================  =====================  =====================
Cells after synthesis                    58,229                 60,446
Die area                                 3,763,584 um2          3,763,584 um2
Setup, slow corner                       +0.232 ns              +0.134 ns
Hold, fast corner                        +0.048 ns              +0.050 ns
Power at the workload                    85.4 mW                86.9 mW
Static IR drop at the workload           0.82%                  0.56%
Static IR drop at 1.25 x workload        1.02%                  0.69%
BIST power against the workload          0.95 x                 0.94 x (81.8 mW)
Line and branch coverage                 99.4%, 99.2%           99.4%, 99.0%
Mutants caught, all and control          28 of 30, 18 of 20     28 of 30, 18 of 20
Gate simulation                          20 of 20               22 of 22
Utilization after the back end           60.6%                  62.8%
Farthest cell from a spare group         142.6 um               142.1 um
Decap share                              4.46%                  4.44%
``core_clk`` skew, slow corner           0.211 ns               0.214 ns
Unknown bits in scan capture             3,072                  0
Keep-out and die check of the GDS        fails (66 and 3,278)   pass
=======================================  =====================  =====================

The IR drop fell although power rose. The earlier worst drop was on
``VSS``; the fill and the rows of this layout differ, and the drop is read
at a different place (``doc/spares_ir.rst``). The reason was not
investigated further.

Own checks
----------

Every own check passed: utilization and pins (62.8%), spares (116 groups,
142.1 um), decap (4.44%), clock trees, IR (0.694% at 1.25 times, BIST
0.94 times with 0.433% drop), layers, four-state reset, memory BIST on the
final netlist (``MBIST_STATUS`` 0x00000001 after 20,507 core cycles, done 1,
fail 0), scan (8 chains, 0 unknown bits, both netlists equal), the LEF
abstract, the timing models and the RAM and register activity. The
hand-off folder holds every view that ``doc/integration.rst`` lists.

What was not run
----------------

In the ``--release`` run the kit's extra DRC rules were not run, because the
sign-off command leaves them out for a release of over 10,000 cells. The
``make signoff`` run gave no such note. The continuous integration
run on a fresh clone of this commit failed in its bad cases, because two
make macros of the bad cases had the same name; the next commit renamed
one, and the integration run of the landed commit is the one that counts.
