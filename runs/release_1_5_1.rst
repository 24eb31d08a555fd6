Release 1.5.1
=============

Release 1.5.1 is release 1.5's RTL with the order of the clocks in scan
test fixed (design review SC-1), in the layout that the changed shift
constraints give. This record holds the runs that decided it.

The capture order
-----------------

The hold exception between ``core_clk`` and ``fabric_clk`` was sourced in
every mode, with a reason (each crossing ends in a synchronizer or in a word
held under a synchronized toggle) that does not hold in a scan capture. In
``shift`` the constraints now define ``fabric_clk`` rising 20 ns after
``core_clk``, within 2 ns added to each clock's uncertainty on the paths
between them, and time those paths for setup and hold with no exception
(commits d625e1f and 5bb1355). ``func``, ``mbist`` and the layout mode
keep their bound and reason.

``make check-shift-order`` (``flow/shift_order.tcl`` and
``scripts/shift_order.py``, commits d625e1f and 954ddbb) times a finished
layout in ``shift`` at the slow and fast corners, once under the committed
constraints and once with both clocks on one edge
(``tests/cases/shift_one_edge.sdc``), each in a session of its own. Release
1.5's layout, rebuilt from a clean clone of commit 8fde60a (its flow gave
release 1.5's ECO result again, setup +0.204 ns and hold +0.061 ns, and a
design area of 2,483,139 um2), timed with the scripts of commit 954ddbb:

==========  ======  ===============================  ======  ==========  ======  =================
Case        Corner  Paths                            Check   Worst (ns)  Misses  Registers: worst
==========  ======  ===============================  ======  ==========  ======  =================
committed   slow    ``fabric_clk`` to ``core_clk``   hold    +16.848     0       +16.848
committed   slow    ``core_clk`` to ``fabric_clk``   setup   +2.848      0       +13.283
committed   fast    ``fabric_clk`` to ``core_clk``   hold    +17.437     0       +17.437
one edge    slow    ``fabric_clk`` to ``core_clk``   hold    -1.152      11,531  -1.152 (49 of 49)
one edge    fast    ``fabric_clk`` to ``core_clk``   hold    -0.563      11,881  -0.563 (49 of 49)
one edge    slow    ``core_clk`` to ``fabric_clk``   hold    +1.853      0       +1.853
==========  ======  ===============================  ======  ==========  ======  =================

With both clocks on one edge, every one of the 49 register paths from
``fabric_clk`` to ``core_clk`` misses hold: the bridge's core-side
``reg_addr``, ``reg_wdata`` and ``reg_write`` and the first stages of the
request and fabric-ready synchronizers, worst ``address[11]`` into
``reg_addr[11]``. The other misses start at ``scan_en`` under its budget
from ``fabric_clk``. The 35 register paths from ``core_clk`` to
``fabric_clk`` keep their hold there, because the ``core_clk`` tree is the
later one. In the committed order every path between the clocks meets
setup and hold at both corners; the closest is ``scan_en`` under its budget
from ``core_clk`` into the ``fabric_clk`` registers (setup).

The layout
----------

The changed shift constraints move the layout, although no path of
``func`` or ``mbist`` changed: from detailed placement on, the repairs read
every mode, and ``scan_en`` and the paths between the clocks now have
finite slack in ``shift``. The first build of the new constraints, in the
project's checkout at commit 5bb1355, routed at -0.061 ns of setup in the
flow. Its first routed-repair round reached -0.033 ns but left three slew
and load violations, and the stage dropped the round and stopped, so the
layout ended at -0.061 ns (flow timing; 26 endpoints below +0.150 ns, all
of them multiplier inputs of lane 0 and of the engine).

The routed repair now starts the next round from such a round and keeps
only databases without limit violations (commit 1069f3b). On the same build
the rounds gave -0.033 ns (3 violations, not kept), -0.914 ns (2, not kept)
and +0.096 ns (none, kept). Sign-off's timing of that layout gave setup
+0.122 ns and hold +0.071 ns, with all 60 items passed, and its crossing
check passed with the shift entry. Release 1.5's layout would take the same
path through the new stage, since each of its rounds gained slack and met
the limits.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
commit 6c3614a, placed beside the project's own checkout so that ``lock``
compares against the locked files, with an empty build folder. The run
built the layout from synthesis to its filled GDS and views, signed it off,
ran the power and IR of the BIST run and every own check of the final
layout. The sign-off ended 59 minutes after the start and the BIST power
run 72 minutes after it; the own checks followed. The flow gave the layout
of the checkout's build again (ECO result setup +0.096 ns, hold
+0.061 ns). The synthesized netlist is release 1.5's (56,984 cells), and
the design area is 2,489,310 um2 (release 1.5: 2,483,139 um2). Global
routing left an overflow of 94 tracks, by the last figure of its log
(release 1.5's rebuild: 231).

::

    PASS  crossings    14 of 14 items passed, 188 s
    PASS  bench        16 of 16 items passed, 564 s
    PASS  slack        60 of 60 items passed, 571 s
    PASS  lvs          13 of 13 items passed, 745 s
    PASS  power        4 of 4 items passed, 1206 s
    PASS  coverage     3 of 3 items passed, 1209 s
    PASS  rtl          7 of 7 items passed, 1291 s
    PASS  exceptions   3 of 3 items passed, 1312 s
    PASS  sdc          30 of 30 items passed, 1312 s
    PASS  constrained  26 of 26 items passed, 1314 s
    PASS  gatesim      24 of 24 items passed, 1981 s
    PASS  ir           2 of 2 items passed, 2051 s
    PASS  mutants      2 of 2 items passed, 2208 s
    OPEN  drc          3 of 4 items passed, 2901 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1186.50, 791.00) in stap [open: tool: ...]
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stap (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The only open item of the sign-off command is TM2.c (``tool:``, tried
again with sign-off 1.6d and still reported; ``make check-layers`` stands
in). The crossing check took the shift entry for the bridge's crossings
("listed with a reason, and not verified: other/...request_toggle"). Every
run of the locked testbench passes at 6.25 ns with ``fabric_clk`` at
20.833 ns, on the RTL and on both netlists, and the goals read the five
cycle figures from the workload run: 48, 50, 0, 1,008 and 4,608. Coverage
is 98.91% of lines and 98.91% of branches; the mutant check caught 26 of 30
and 17 of 20 in control logic, the same survivors as release 1.5.

=================  ==========  ==========  ==========  ==========  ==========  ==========
Mode               Slow setup  Slow hold   Typ setup   Typ hold    Fast setup  Fast hold
=================  ==========  ==========  ==========  ==========  ==========  ==========
``func``           +0.122      +0.257      +1.337      +0.143      +1.668      +0.073
``shift``          +2.672      +0.257      +4.173      +0.143      +5.029      +0.073
``mbist``          +0.122      +0.223      +1.338      +0.127      +1.669      +0.071
=================  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path of ``func`` and ``mbist`` is the read of covariance
RAM ``b`` of link 2 into its capture register ``rdata[22]`` (+0.122 ns).
``shift``'s worst is ``scan_en``, under its budget from ``core_clk``, into
the slave's ``address`` registers, which ``fabric_clk`` clocks 20 ns later
(+2.672 ns); release 1.5 had +25.486 ns there, with a false path behind
it. The sign-off's count of excepted endpoints fell from 34,430 to 10,036
with the shift mode's hold exceptions gone.

Power at the workload is 61.41 mW (goal at most 74.3 mW): 46.38 mW
internal, 15.00 mW switching and 0.03 mW leakage, with 15.87 mW in the
clock network and 13.84 mW in the RAMs (release 1.5: 61.29 mW). The BIST
run draws 52.76 mW, 0.86 times the workload.

After the tree (the clock stage's report), the RAMs' clock pins lead their
read capture registers by 0.443 to 0.565 ns against the designed 0.5 ns.
The code RAM of link 3 leads by 0.565 ns, 5 ps beyond the stage's
tolerance of 0.06 ns (release 1.5: weight RAM ``a``, 0.563 ns). Its reads
and inputs are inside the slack figures above.

Release bars
------------

``signoff run signoff/stap.toml --release`` was then run once on the same
build, with its own output folder, beside the own checks::

    FAIL  drc          3 of 4 items passed, 1361 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 1644 s
    PASS  mutants      2 of 2 items passed, 1796 s
    PASS  ir           2 of 2 items passed, 1810 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL stap (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Release 1.5.1 is therefore not signed off, on TM2.c alone among the sign-off
command's checks, and the record held the run to the 25 figures that the
``--record`` run had just written.

Own checks
----------

Every own check ran in the same run, on the final layout, and all but
``make function-144`` passed at the first run. ``make check-clocks`` gave
``fabric_clk`` an insertion of 10.478 to 10.484 ns there, because the
clock report read the arrivals with the shift mode loaded; the report was
mended (commit f36e22a) and ``make check-clocks`` was run again on the same
build at that commit.

============================================  ===================================================
Check                                         Result
============================================  ===================================================
``make check-shift-order``                    committed order: every path between the clocks
                                              meets setup and hold at both corners (register
                                              hold at least +17.059 ns); both clocks on one
                                              edge: all 49 register paths from ``fabric_clk``
                                              to ``core_clk`` miss hold, by up to 0.941 ns
                                              (slow) and 0.491 ns (fast)
``make power-mbist``, ``make check-ir``       BIST 52.76 mW, 0.86 times the workload; drop
                                              0.74% at the workload, 0.92% at 1.25 times it,
                                              0.55% in BIST (limit 2%)
``make check-spares``                         111 of 111 groups count, farthest cell 141.9 um
                                              from a counted group (limit 150 um)
``make check-decap``                          4.44% of the standard-cell area (at least 4%)
``make check-clocks`` (at f36e22a)            ``core_clk`` 12,001 registers, skew 0.280 ns at
                                              the slow corner, ``fabric_clk`` 0.478 to
                                              0.484 ns; largest clock slew 0.214 ns
``make check-layers``                         nothing on TopVia2 or TopMetal2, no shape in the
                                              keep-out or outside the die
``make check-layout``                         16 macros, 232 pins, final utilization 61.8%,
                                              eight chains of 1,682 to 1,683 and 95 flops
``make check-reset-x``                        both runs pass, the second from all ones in the
                                              BIST compare flops; ``MBIST_STATUS`` reads 0
``make check-mbist``                          ``MBIST_STATUS`` 0x1, ``mbist_done`` at core
                                              cycle 20,503 at 6.25 ns
``make check-scan``                           every chain shifts, 0 unknown bits in 4 capture
                                              patterns, on the final and the placed netlist,
                                              with ``fabric_clk`` 20 ns after ``core_clk``
``make check-lef``, ``make check-liberty``    232 pins; latency 1.396, 0.920 and 0.646 ns for
                                              ``core_clk`` as the integration notes give it
``make check-activity``                       every RAM's accesses at ``A_MEN`` as scheduled
``make check-extra``                          pass at 6.25 and 6.944 ns
``make check-grade-144``                      workload, resets and update_reset pass at 6.944 ns
``make function-144``                         fails as in release 1.5: bench 15 of 16
                                              (``sweep`` at 6.944 ns, "link 0 weight set 2 was
                                              never read consistently"), gate simulation 22 of
                                              24, coverage and mutants not run for it
============================================  ===================================================

The LEF abstract of release 1.5.1 has the size and the port shapes of all
232 pins, the supply pins among them, of the abstract that ``make views``
wrote for release 1.5's layout rebuilt from commit 8fde60a; they were
compared once by a script that is not kept. The antenna figures of the
pins differ, since the wires behind them do.

The integration notes' clock latencies of release 1.5.1 were taken from
the models of the same layout built in the project's checkout before the
release run, so the Liberty check passed at the first run. ``make
spares-ir`` then wrote the page *Spare cells and supply* from the run's
results, and ``make picture-final`` on the same layout drew
``doc/layout.png``.
