Release 1.5
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` in a fresh
clone of commit 7a454c6, placed beside the project's own checkout so that
``lock`` compares against the locked files, with an empty build folder. The
run built release 1.5's RTL (release 1.4's with the shorter AHB response,
run record *Shortening the AHB response*) from synthesis to its filled GDS
and views, signed it off, ran the power and IR of the BIST run and every
own check of the final layout. The sign-off ended 66 minutes after the
start and the BIST power run 86 minutes after it; the own checks followed.

The floorplan stage derived the outline from the netlist synthesized at
6.25 ns::

    netlist cells after scan swap       1202281 um2
    macros                              1052092 um2, 1285852 with 10 um halos
    free area needed at 52%            2312079 um2
    height sqrt((free + halos) / (1.50 - 0.0625)) = 1582.1 um
    derived outline 2373.00 x 1582.00 um, keep-out 395.50 um square (not used)
    fixed outline 2373.00 x 1582.00 um, keep-out 395.50 um square
    starting utilization 52.01% of 2311814 um2

``flow/settings.tcl`` fixes that outline (freeze commit 8855218), which
fits the locked ceiling of 2,385 x 1,590 um.

Layout
------

Two flow changes came before the release run, each found on the first
build of the release 1.5 netlist in the project's own checkout:

* The flow's limit repair read every mode's constraints again with every
  mode's corners defined. The port budgets then took as their reference a
  BIST compare stage, whose clock ``func``'s case analysis stops, so every
  port lost the tree's latency in ``func``. Hold repair on the global
  routes began at -1.950 ns (``scan_in[5]`` into the first flop of its
  chain), put up to 2 ns of delay cells on the sample, epoch and scan
  inputs, and the routed layout missed setup by 2.3 ns at the sample port
  (124 endpoints). The repair now puts back only each mode's case analysis
  (commit 5803028). The global routes then met +0.027 ns of setup and
  +0.058 ns of hold in the flow.
* With that fixed, the routed layout met +0.013 ns in the flow after its
  ECO, and a sign-off run of it on the project's checkout missed setup by
  0.065 ns at four bits of the register file's read data. The path crosses
  the die through a ``nand4`` driving 63 fF at 1.14 ns of slew (1.27 ns
  with sign-off's wires); the repair, holding 20% of the slew limit in
  hand, left it. With half of the limits in hand (commit 0887023) the flow
  met +0.204 ns after four ECO rounds, with 0.6% less cell area.

The release run's flow reproduced that layout: ECO result setup +0.204 ns,
hold +0.061 ns.

Sign-off
--------

::

    PASS  slack        60 of 60 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 502 s
    PASS  lvs          13 of 13 items passed, 1151 s
    PASS  rtl          7 of 7 items passed, 1368 s
    PASS  coverage     3 of 3 items passed, 1592 s
    PASS  bench        16 of 16 items passed, 1688 s
    PASS  power        4 of 4 items passed, 1824 s
    PASS  ir           2 of 2 items passed, 2510 s
    PASS  gatesim      24 of 24 items passed, 2514 s
    PASS  mutants      2 of 2 items passed, 2728 s
    OPEN  drc          3 of 4 items passed, 3187 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1186.50, 791.00) in stap [open: tool: ...]
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stap (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The only open item is TM2.c, a fault of the check for a block (``tool:``,
tried again with sign-off 1.6d and still reported; ``make check-layers``
stands in). Every run of the locked testbench passes at 6.25 ns with
``fabric_clk`` at its specified 20.833 ns, on the RTL and on the
synthesized and final netlists, and the goals read all five cycle figures
from the workload run: sample period 48, latency 50, spread 0, adaptation
latency 1,008 and interval 4,608 cycles. Coverage is 98.91% of lines and
98.91% of branches. The mutant check caught 26 of 30 mutants and 17 of 20
in control logic; the survivors are 14, 16, 18 and 27 (README, Open).

Power at the workload is 61.29 mW (goal at most 74.3 mW), over a stream
window of 114,901 ns: 46.06 mW internal, 15.20 mW switching and 0.02 mW
leakage, with 15.74 mW in the clock network and 13.84 mW in the RAMs.
Release 1.4 drew 58.59 mW with ``fabric_clk`` at 20.75 ns.

=================  ==========  ==========  ==========  ==========  ==========  ==========
Mode               Slow setup  Slow hold   Typ setup   Typ hold    Fast setup  Fast hold
=================  ==========  ==========  ==========  ==========  ==========  ==========
``func``           +0.107      +0.265      +1.500      +0.147      +1.779      +0.074
``shift``          +25.486     +0.265      +26.722     +0.147      +27.442     +0.075
``mbist``          +0.107      +0.227      +1.499      +0.132      +1.779      +0.069
=================  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path is the register file's read multiplexer, from
``read_link_index`` to ``rdata[9]`` (+0.107 ns); sign-off reads it 0.097 ns
below the flow's +0.204 ns.

Weight RAM a
~~~~~~~~~~~~

The clock script's report of the release run gives each RAM's lead over
its read capture registers at the slow corner, from 0.453 to 0.563 ns
against the designed 0.5 ns. Weight RAM a's pins lead by 0.563 ns, 3 ps
beyond the script's tolerance of 0.06 ns; release 1.4 had 0.746 ns there.
The flow's timing of the same final layout (its own extraction, not
sign-off's), worst over the RAM's input pins and over its capture
registers:

======  ======  ==============  =============  ================  ===============
Mode    Corner  Inputs, setup   Inputs, hold   Captures, setup   Captures, hold
======  ======  ==============  =============  ================  ===============
func    slow    +0.499          +0.361         +0.499            +4.569
func    fast    +4.041          +0.065         +4.041            +1.621
mbist   slow    +0.499          +0.248         +0.499            +4.569
mbist   fast    +4.041          +0.065         +4.041            +1.621
shift   slow    no path         no path        +35.462           +0.614
shift   fast    no path         no path        +37.405           +0.214
======  ======  ==============  =============  ================  ===============

A lead beyond the design takes setup from the paths into the RAM and gives
it to the read; hold moves the other way. The worst figure above is the
input hold at the fast corner, +0.065 ns with the RAMs' 0.15 ns of hold
uncertainty included, and the 3 ps beyond the tolerance are well inside
it. The setup figures of a pin include the paths through it, so the
inputs' and captures' setup are the same read path. In ``shift`` the RAM
is bypassed and nothing is timed into its pins.

Release bars
------------

``signoff run signoff/stap.toml --release`` was then run once on the same
build, with its own output folder, in 54 minutes, beside the own checks.
At the release bars nothing may be open::

    FAIL  drc          3 of 4 items passed, 1741 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1186.50, 791.00) in stap [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 3006 s
    PASS  mutants      2 of 2 items passed, 3218 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL stap (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Release 1.5 is therefore not signed off, on TM2.c alone. Every other check
passed at the release bars, and the record held the run to the 25 figures
that the ``--record`` run had just written.

Own checks
----------

Every own check ran in the same run, on the final layout of that commit,
and all but ``make function-144`` passed there at the first run. The
commits after 7a454c6 add only a bad case of the activity check
(sign-off's surviving mutant 14) and the documents.

============================================  ===================================================
Check                                         Result
============================================  ===================================================
``make power-mbist``, ``make check-ir``       BIST 52.32 mW, 0.85 times the workload; drop
                                              0.71% at the workload, 0.88% at 1.25 times it,
                                              0.42% in BIST (limit 2%)
``make check-spares``                         110 of 110 groups count, farthest cell 143.3 um
                                              from a counted group (limit 150 um)
``make check-decap``                          4.46% of the standard-cell area (at least 4%)
``make check-clocks``                         ``core_clk`` 11,999 registers, skew 0.251 ns at
                                              the slow corner; largest clock slew 0.186 ns
``make check-layers``                         nothing on TopVia2 or TopMetal2, no shape in the
                                              keep-out or outside the die
``make check-layout``                         16 macros, 232 pins, final utilization 61.6%,
                                              eight chains of 1,682 to 1,683 and 95 flops
``make check-reset-x``                        both runs pass, the second from all ones in the
                                              BIST compare flops; ``MBIST_STATUS`` reads 0
``make check-mbist``                          ``MBIST_STATUS`` 0x1 after 20,503 core cycles at
                                              6.25 ns
``make check-scan``                           every chain shifts, 0 unknown bits in 4 capture
                                              patterns, on the final and the placed netlist
``make check-lef``, ``make check-liberty``    232 pins; latency 1.603, 1.052 and 0.732 ns for
                                              ``core_clk`` as the integration notes give it
``make check-activity``                       every RAM's accesses at ``A_MEN`` as scheduled,
                                              with ``fabric_clk`` at 20.833 ns
``make check-extra``                          rates, update_count, irq_follow and phase_ack
                                              pass at 6.25 and 6.944 ns
``make check-grade-144``                      workload, resets and update_reset pass at 6.944 ns
``make function-144``                         fails: bench 15 of 16 (``sweep`` at 6.944 ns,
                                              "link 0 weight set 2 was never read
                                              consistently"), gate simulation 22 of 24 (the
                                              same run on both netlists, from every start
                                              state), coverage and mutants not run for it
============================================  ===================================================

The integration notes' clock latencies of release 1.5 were taken from the
models of the same layout built in the project's checkout before the
release run, so the Liberty check passed at the first run.
``make spares-ir`` then wrote the page *Spare cells and supply* from the
run's results, and ``make picture-final`` on the same layout drew
``doc/layout.png``.
