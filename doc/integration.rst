Integration notes
=================

``stap`` is a hard block of 2,373 x 1,582 um with an L-shaped footprint.
The square of 395.5 um at its northeast corner is kept out for the chip's
sample-clock PLL, and the block holds no shape there. The block draws on
Metal1 to TopMetal1 and leaves TopVia2 and TopMetal2 to the chip, whose
TopMetal2 straps feed it at five supply pins a rail. It has two
asynchronous clocks, 16 SRAM macros and eight scan chains. The
function is described in the *STAP receiver specification* and the ports
and registers in the *STAP receiver interface*.

Outline
-------

The origin of the GDS, the LEF and the DEF is the die's southwest corner.

========  ======================================  =============
Item      Corners (um)                            Size (um)
========  ======================================  =============
Die       (0, 0) to (2,373, 1,582)                2,373 x 1,582
Keep-out  (1,977.5, 1,186.5) to (2,373, 1,582)    395.5 x 395.5
========  ======================================  =============

Hand-off views
--------------

``make views`` writes the hand-off views of release 1.5.1 into
``build/stap/views``. It reads the final database and runs the layout tool
once for the netlists, the abstract and the constraints, and once for each
corner. The GDS comes from ``make gds``, which merges the kit's cell and RAM
layouts into the final DEF and adds density fill, and the hand-off folder
holds it beside the other views. The views of release 1.5.1 were built in
its release run, from a clean checkout of commit 6c3614a, and they time the
block with ``core_clk`` at 6.25 ns. Release 1.5.1 is release 1.5's RTL in a
new layout, whose ``shift`` constraints time the order of the clocks that
section Timing in shift and mbist asks for. Its outline, pins and supply
taps are release 1.5's, which is 3 x 2 um smaller than release 1.4, so a
chip floorplan made for release 1.4 must take the new LEF abstract.

=======================  ============================================  ==========================================================
File                     Contents                                      What you do with it
=======================  ============================================  ==========================================================
``stap.gds``             final layout with density fill, top cell      Merge it at the block's origin. Its fill stands on
                         ``stap``                                      datatype 22 of each layer, so leave the block's area out
                                                                       of the chip's fill on Metal1 to TopMetal1 and Activ.
``stap.lef``             abstract with the pins, an obstruction of     Place and route the chip with it. Put the PLL in the
                         Metal1 to TopMetal1 over the L-shape, an      keep-out, route over the keep-out on any layer, and run
                         OVERLAP obstruction of the L-shape, and the   TopMetal2 over the whole block.
                         keep-out and TopMetal2 left free
``stap_slow.lib``,       timing models of the ``func`` mode at the     Time the chip in ``func`` at each corner. Read the
``stap_typical.lib``,    slow, typical and fast corners                block's clock latency from them (see Clocks below).
``stap_fast.lib``
``stap.v``               final netlist without physical cells          Use it for flat timing with the SPEF, and for
                                                                       simulation.
``stap_physical.v``      final netlist with the fill, decap, tap and   Use it for the chip's LVS and supply connectivity.
                         antenna cells
``stap_slow.spef``,      parasitics of the final layout at each        Read each with ``stap.v`` when you time the chip flat at
``stap_typical.spef``,   corner                                        that corner.
``stap_fast.spef``
``stap_func.sdc``,       the block's constraints in each mode, as      Take the port budgets from them, and use them for the
``stap_shift.sdc``,      the layout resolved them                      block's own paths when you time the chip flat in a mode.
``stap_mbist.sdc``
=======================  ============================================  ==========================================================

The corners are those of the kit's libraries.

The timing models leave out the block's path exceptions that name a
``-through`` or ``-to`` point (the writer warns of each), such as the
bounds of the clock-domain crossings inside the block. An arc that such an
exception covers is therefore timed without it. Treat the models as
estimates, and time the chip flat with ``stap.v``, the SPEF and the
per-mode SDC for sign-off.

=========  ===========================================
Corner     Libraries
=========  ===========================================
slow       1.08 V, 125 C (cells and RAMs)
typical    1.20 V, 25 C (cells and RAMs)
fast       1.32 V, -40 C (cells), -55 C (RAMs)
=========  ===========================================

Pins
----

Signal pins stand on the die's edge. Their exact positions are in
``stap.lef``.

=================================================  =====  =========  ======================================
Ports                                              Edge   Layer      Position
=================================================  =====  =========  ======================================
``sample_valid``, ``sample_data``                  west   Metal3     in the channel of the weight RAMs
``core_clk``                                       south  Metal2     middle of the engine column
``core_rst_n``, ``test_mode``, ``scan_en``,        south  Metal2     within 150 um of ``core_clk``
``mbist_mode``, ``mbist_done``, ``mbist_fail``
``epoch``                                          south  Metal2     below the correlators
``scan_in``, ``scan_out``                          south  Metal2     below each chain's ends
``fabric_clk``, ``fabric_rst_n``, ``h*``, ``irq``  south  Metal2     below the keep-out, x 1,978 to 2,363
``VDD``, ``VSS``                                   top    TopMetal1  see Power below
=================================================  =====  =========  ======================================

Power
-----

The block's grid has a Metal1 rail on every row and vertical TopMetal1
straps 6 um wide. A ``VDD`` strap stands every 94.92 um from x = 47.46 um,
and a ``VSS`` strap 47.46 um east of each. The RAMs have Metal5 straps of
their own that join TopMetal1. Below the keep-out the straps stop south of
it.

The chip feeds each rail at five taps. At each tap the block has a
6 x 6 um pin on TopMetal1, and you drop TopVia2 onto it from a TopMetal2
strap of the chip.

=====  ====================  ====================
Tap    ``VDD`` pin (um)      ``VSS`` pin (um)
=====  ====================  ====================
1      (237.30, 395.50)      (284.76, 395.50)
2      (1,186.50, 395.50)    (1,233.96, 395.50)
3      (2,135.70, 395.50)    (2,183.16, 395.50)
4      (711.90, 1,186.50)    (759.36, 1,186.50)
5      (1,661.10, 1,186.50)  (1,708.56, 1,186.50)
=====  ====================  ====================

Connect the chip's straps to these pins only, because the block's IR
figures assume that feed. The specification allows the block 1.6% static
drop per rail at the workload and 2% at 1.25 times its draw. The drop of
the chip's grid down to the taps adds to it. TopMetal2's global density
rule (TM2.c, 25%) is left to the chip, whose straps must meet it over the
block's area too.

The figures below come from the sign-off of release 1.5.1 (a clean-checkout
``make signoff`` at commit 6c3614a), with ``core_clk`` at 160 MHz and
``fabric_clk`` at 48 MHz. Power is an estimate, because sign-off computes
it at the typical corner only, from the activity of the bench's workload.
``doc/spares_ir.rst`` gives the places of the worst drops.

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
Power at the workload (estimate)         61.41 mW, about 51 mA at 1.2 V
Power in memory BIST (estimate)          52.76 mW
Static drop at the workload              0.46% on ``VDD``, 0.74% on ``VSS``
Static drop at 1.25 times the workload   0.58% on ``VDD``, 0.92% on ``VSS``
Static drop in memory BIST               0.32% on ``VDD``, 0.55% on ``VSS``
=======================================  ==================================

Release 1.5 drew 61.29 mW, release 1.4 58.59 mW at the workload with
``fabric_clk`` at 20.75 ns, and release 1.3 54.95 mW at 144 MHz. The rise of 2.70 mW at 160 MHz
was not broken down by group.

Keep-out
--------

The keep-out is a routing and placement blockage on every layer of the
block, and the fill leaves it empty. ``make check-layers`` reads every
shape of the final GDS and fails on any that crosses into the square or out
of the die, so a GDS that passes it leaves the square free on every layer,
front end included. The only shape excepted is the die outline on
prBoundary, which covers the square by definition.

The block's cells reach the square's west edge, and its wires can reach
the west and south edges. Whatever you place in the square must therefore
keep the kit's spacing rules from those edges on its own side. The block's
supply straps stop south of the square, and the pins below it on the south
edge belong to the AHB port.

Clocks
------

==============  ======================  ======================================
Clock           ``func`` and ``mbist``  ``shift``
==============  ======================  ======================================
``core_clk``    6.25 ns (160 MHz)       40 ns
``fabric_clk``  20.833 ns (48 MHz)      40 ns, rising 20 ns after ``core_clk``
==============  ======================  ======================================

In ``func`` and ``mbist`` the clocks are asynchronous to each other. Every
path between them ends in a synchronizer or in a word held under a
synchronized toggle, and the block bounds each direction to one core
period. In ``shift`` they keep a fixed order (section Timing in shift and
mbist).

The block takes a sample every 48 ``core_clk`` cycles, 3.33 Msample/s at
160 MHz. It also runs in the chip's 144 MHz grade, with ``core_clk`` at
6.944 ns and 3.0 Msample/s, and every cycle figure of the specification
holds in both grades. Release 1.3's views are those of that grade.

Firmware that reads every weight set and every dump must keep up with the
core. At 160 MHz the core publishes them in 11% fewer ``fabric_clk``
cycles than at 144 MHz. Release 1.5 answers a register read in 5
``fabric_clk`` cycles and a weight read in 6 (interface, section AHB
transfers), and the testbench's firmware, which reads each weight set in
26 transfers and each dump in 7, keeps up with ``fabric_clk`` at 48 MHz:
its workload and densest runs pass at every period from 20.6 to 21.9 ns
(45.7 MHz), 5% slower than 48 MHz (run record *Shortening the AHB
response*). Your firmware must read a link's dump before that link's next
dump, one code period later, so read only what you need.

Each clock pin drives a tree inside the block. Its latency, from the pin to
the block's registers, is read from the Liberty models (the clock tree path
arcs of ``core_clk`` and ``fabric_clk``). Give it to the chip's clock tree
as the insertion delay of the block's clock pins, so that the chip's
registers and the block's are balanced. The table is filled from the final
run's models. They are abstracts of the block, so treat the figures as
estimates and take exact ones from ``stap.v`` with the SPEF.

=======  ==============  ================  ================  ================
Release  Clock           slow (ns)         typical (ns)      fast (ns)
=======  ==============  ================  ================  ================
1.5.1    ``core_clk``    1.396             0.920             0.646
1.5.1    ``fabric_clk``  0.329             0.211             0.147
1.5      ``core_clk``    1.603             1.052             0.732
1.5      ``fabric_clk``  0.330             0.212             0.148
1.4      ``core_clk``    1.469             0.949             0.657
1.4      ``fabric_clk``  0.349             0.224             0.155
1.3      ``core_clk``    1.902             1.225             0.839
1.3      ``fabric_clk``  0.322             0.206             0.144
1.2      ``core_clk``    1.698             1.143             0.827
1.2      ``fabric_clk``  0.366             0.244             0.179
1.1      ``core_clk``    1.603             1.042             0.729
1.1      ``fabric_clk``  0.347             0.224             0.157
=======  ==============  ================  ================  ================

Release 1.4 has clock trees of its own, with a tree below each of its 240
clock gates, and each RAM's clock pins lead its read capture registers by
about 0.5 ns at the slow corner. Releases 1.5 and 1.5.1 are new layouts
of the same scheme. Use each release's figures with its own views.

Port budgets
------------

Every budget is the time left outside the block, counted from the mean
arrival of the port's clock at the block's registers. An input budget is
the latest time at which the input may change, and an output budget is the
time that your logic may take after the pin. Each budget has a minimum of
0 ns, so no input may change before the clock reaches the block's
registers. In the SDC files the budgets refer to the clock pin of one
register of the block that stands at that mean arrival. Keep that reference
pin, under the block's instance name, when you read them at the chip level.

=============================================  ==============  ======================  ==============================
Ports                                          Clock           Direction               Budget (ns)
=============================================  ==============  ======================  ==============================
``sample_valid``, ``sample_data``              ``core_clk``    input                   2.8
``epoch``                                      ``core_clk``    input                   3.8
``hsel``, ``haddr``, ``htrans``, ``hwrite``,   ``fabric_clk``  input                   10
``hsize``, ``hwdata``, ``hready``
``hrdata``, ``hreadyout``, ``hresp``, ``irq``  ``fabric_clk``  output                  10
``mbist_done``, ``mbist_fail``                 ``core_clk``    output                  3.125
``test_mode``, ``mbist_mode``                  ``core_clk``    input                   10, static
``scan_en``                                    both            input                   10 in ``shift``, else held low;
                                                                                       see Timing in shift and mbist
``scan_in[6:0]``, ``scan_out[6:0]``            ``core_clk``    input, output           10 in ``shift``, else 1.5625
``scan_in[7]``, ``scan_out[7]``                ``fabric_clk``  input, output           10 in ``shift``, else 1.5625
``core_rst_n``, ``fabric_rst_n``               own clock       input                   asynchronous
=============================================  ==============  ======================  ==============================

The block was signed off with every input driven by ``sg13g2_buf_2`` and
10 fF on every port. The Liberty models leave the port drivers out, so the
chip's own drivers and loads set those delays without counting twice.

Modes
-----

The block has three modes, set by three pins.

=========  ==============  =============  ================
Mode       ``test_mode``   ``scan_en``    ``mbist_mode``
=========  ==============  =============  ================
``func``   0               0              0
``shift``  1               free           0
``mbist``  0               0              1
=========  ==============  =============  ================

``test_mode`` and ``mbist_mode`` are static. Change them only while both
resets are asserted. ``scan_en`` is held low outside ``shift``, and in
``shift`` it switches between shift (1) and capture (0) as a timed input.
Drive all three from the chip's test controller, and give each the constant
value of the mode in the chip's timing of that mode.

Both resets are asserted asynchronously and released through two
flip-flops of their own clock. ``core_rst_n`` must stay low for at least
four ``fabric_clk`` cycles (83.3 ns) and ``fabric_rst_n`` for at least
four ``core_clk`` cycles. Give it 27.8 ns, four cycles of the 144 MHz grade,
if the chip may run either grade, because four cycles at 160 MHz (25.0 ns)
are too short at 144 MHz.

Memory BIST
-----------

The BIST controller runs March C- once on all 16 RAMs, at speed on
``core_clk``, in four groups of four. To run it:

1. Assert both resets, set ``mbist_mode`` to 1, and hold ``test_mode`` and
   ``scan_en`` at 0.
2. Release the resets. The test starts after the core reset's release.
3. Wait for ``mbist_done``. The test takes about 20,500 ``core_clk``
   cycles (20,503 in the netlist simulation of the release run).
4. Read ``mbist_fail``, which is 1 if any read differed. ``MBIST_STATUS``
   over AHB gives a fail bit for each RAM in bits 31 to 16.
5. Assert both resets, set ``mbist_mode`` to 0 and release them. The core
   reset makes the engine initialize the covariance and weights again,
   because the RAMs hold test patterns.

===================  ==================
RAMs                 Numbers
===================  ==================
covariance, link l   2l (a), 2l + 1 (b)
code, links 0 to 3   8 to 11
snapshot             12 and 13
weight               14 and 15
===================  ==================

Scan test
---------

The block has full scan on ``sg13g2_sdfrbpq_1`` flip-flops in eight chains,
``scan_in[i]`` to ``scan_out[i]``. The lengths below come from the scan
stitch of the release 1.5.1 run. Every flip-flop of the block, the overrun
interrupt's two among them, is on a chain.

==========  ==============  ==============
Chains      Clock           Flops
==========  ==============  ==============
0 to 6      ``core_clk``    1,682 to 1,683
7           ``fabric_clk``  95
==========  ==============  ==============

The stitch writes the chain order to ``build/stap/scan_chains.txt``, one
line a chain with its clock and its flops from ``scan_in`` on. Repair may
leave inverters on some links, so trace each chain in ``stap.v`` before you
compute expected values.

A capture cycle (``scan_en`` low) spans one ``core_clk`` rise and the
``fabric_clk`` rise 20 ns after it (section Timing in shift and mbist).
The ``core_clk`` registers capture first, from the ``fabric_clk``
registers' loaded values. The ``fabric_clk`` registers capture second, and
those that read ``core_clk`` registers (``hrdata`` and the first stages of
the acknowledge, core-ready and interrupt synchronizers) take the values
that those registers captured 20 ns earlier. Give your pattern generator
this order of the clocks.

In ``test_mode`` the reset synchronizers are bypassed, so both resets act
on the registers directly, and every RAM is disabled. The clock gates pass
the clock while ``scan_en`` is high. In capture, the gates of the RAM
wrappers' read capture and BIST banks and of the BIST controller are open
while ``test_mode`` is 1, and every other gate opens on its own enable, so
a pattern must set an enable to capture into the registers behind it.

A disabled RAM gives no known read data. In ``test_mode`` each RAM
wrapper's capture register therefore loads a function of the RAM's
registered inputs in place of the read data, as the specification's
section Memory bypass defines it. Every bit of every chain is then known
after capture, and the logic on both sides of each RAM is observed. Your
test patterns need no model of the RAM contents, and the RAMs themselves
are covered by BIST.

Timing in shift and mbist
-------------------------

The Liberty models describe ``func`` only. For the other two modes, time
the chip flat with ``stap.v`` and the corner's SPEF under the mode's SDC,
or keep the chip's side within the budgets of the mode's SDC, which the
block meets.

In ``shift``, run both clocks at 40 ns, with ``fabric_clk`` rising 20 ns
after ``core_clk`` (within 2 ns either way), that is as the complement of
``core_clk``, in every shift and capture cycle. The block is timed at
25 MHz in this order, capture included, with setup and hold on the paths
between the clocks. It is not timed for both clocks on one edge: the
``core_clk`` tree reaches its registers 0.5 to 1.1 ns after the
``fabric_clk`` tree (fast and slow corners of release 1.5.1, section
Clocks), so a capture on one edge can let the
core side's transfer registers and synchronizer stages take the fabric
registers' new values, and their hold then fails (``make
check-shift-order``).

Change ``scan_en`` and ``scan_in[7]`` within 10 ns after a ``fabric_clk``
rise, and ``scan_in[6:0]`` within 10 ns after a ``core_clk`` rise.
``scan_out[7]`` follows ``fabric_clk`` and ``scan_out[6:0]`` follow
``core_clk``, each with its 10 ns budget. Hold ``test_mode`` at 1 and
``mbist_mode`` at 0 as constants, and hold both resets released (high)
through shift and capture: in ``test_mode`` they reach the registers
without their synchronizers, and the block times them only as bounded
inputs. ``scan_en`` is buffered inside the block, so the chip drives a
single input.

In ``mbist``, ``core_clk`` runs at 160 MHz, as in ``func``. Hold
``mbist_mode`` at 1 and ``test_mode`` and ``scan_en`` at 0 as constants.
``mbist_done`` and ``mbist_fail`` are levels. You can sample them once
``mbist_done`` is high, or time them with their 3.125 ns budget.
``fabric_clk`` and the AHB port work as in ``func``, so ``MBIST_STATUS``
can be read.
