Integration notes
=================

``stap`` is delivered as a hardened block with a filled GDS, a LEF abstract,
Liberty timing models at the slow, typical and fast corners, the final
netlist, SPEF and the SDC of each mode. This page gives what you need to
place it in the chip. The function is in :doc:`spec` and the ports and
registers in :doc:`interface`.

Outline and keep-out
--------------------

The block is a rectangle 1.5 times as wide as tall. Its size follows from
the synthesized cell area at 52% utilization of the area left by the
macros, their 10 um halos and the keep-out, and is printed by the floorplan
stage. The northeast corner, a square a quarter of the height on a side, is
kept out for the chip's sample-clock PLL. It holds no cell and no block
metal on any layer, and the block's power grid stops at its edge.

Pins
----

=========================================  ============
Ports                                      Edge
=========================================  ============
``sample_valid``, ``sample_data``          west
AHB (``h*``), ``irq``, ``epoch``           south
``core_clk``, ``fabric_clk``, resets       south
``test_mode``, ``scan_*``, ``mbist_*``     south
=========================================  ============

``core_clk`` enters where the engine column meets the south edge. The
sample port sits at the west edge next to the decimator, so its 2.8 ns
outside budget leaves 3.9 ns inside the block at the slow corner.

Power
-----

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip, whose
straps feed the block at five taps a rail. The block's ``VDD`` pins lie on
TopMetal1 at (x/W, y/H) = (0.10, 0.25), (0.50, 0.25), (0.90, 0.25),
(0.30, 0.75) and (0.70, 0.75), and each ``VSS`` pin one TopMetal1 strap
pitch east of its ``VDD`` pin. Connect the chip's straps to these pins
only, because the block's IR figure assumes that feed. The specification's
2% static drop at 1.25 times the sustained workload's draw is the block's
own share. The chip's drop down to the taps adds to it.

Clocks and timing
-----------------

``core_clk`` (144 MHz) and ``fabric_clk`` (48 MHz) are asynchronous. Every
path between them ends in a synchronizer or in a word held under a
synchronized toggle, and the SDC bounds each direction to one core period.
The Liberty models are written one corner to a session from an SDC without
driving cells, so that the fast model keeps its own clock-to-output.

=================  ================  ===========================================
Port group         Clock             Budget outside the block
=================  ================  ===========================================
``sample_*``       ``core_clk``      input 2.8 ns
``epoch``          ``core_clk``      input 3.8 ns
``h*``, ``irq``    ``fabric_clk``    input and output 10 ns
``mbist_*``        ``core_clk``      output 3.472 ns, levels read after the test
``scan_*``         both, in shift    input and output 10 ns at 25 MHz
=================  ================  ===========================================

Budgets count from the mean clock arrival at the block's registers, so the
chip's clock tree must deliver ``core_clk`` and ``fabric_clk`` to the pins
with the latency that the Liberty model gives.

Modes
-----

``test_mode`` and ``mbist_mode`` are static. Change them only while both
resets are asserted. ``scan_en`` is timed in the ``shift`` mode. For memory
BIST, hold ``mbist_mode`` high through a core reset, release the reset, wait
for ``mbist_done`` (about 20,500 core cycles) and read ``mbist_fail``. Then
return to ``func`` through a core reset, which initializes the covariance
and weights again.

Test
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 are on ``core_clk`` and of equal length, and chain 7 is on
``fabric_clk``. The chain order is written by the scan stage to
``scan_chains.txt`` beside the database. Repair may leave inverters on some
links, so compute the expected bits from that file rather than assume a
plain shift.
