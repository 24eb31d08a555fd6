Overrun interrupt ECO
=====================

Release 1.2 adds the overrun interrupt (bit 8 of ``IRQ_STATUS`` and
``IRQ_ENABLE``) to the frozen layout of release 1.1 as a metal-only change.
``make eco-layout`` runs three steps on release 1.1's final database, which
``make`` rebuilds unchanged from the locked files:

* ``eco/patch.tcl`` finds the registers by the names of their outputs and
  each net it taps by its logic. A candidate net is kept only if its truth
  table over the named registers, evaluated from the cells' Liberty
  functions, is the one wanted. It then takes for each new gate the nearest
  unused spare of the right kind whose group keeps a free flop and a free
  two-input gate, and whose pins no other net's wiring covers.
* ``eco/route.tcl`` reads the patched DEF, turns the wiring of every
  unchanged net into special wiring, which the router never moves, and
  routes the changed nets alone on Metal2 to Metal5.
* ``scripts/splice_def.py`` puts the routed nets into the patched DEF, and
  ``eco/finish.tcl`` writes the final database and netlist and times them.

The three steps take about half a minute on eight threads.

The patch
---------

Two spare flops hold the new bits. Their next state is built from nets that
release 1.1 already has: the clear strobe of ``irq_status`` (``_009140_``),
the write enable of ``irq_enable`` (``_009158_``, active low, because the
active-high copy drives eight loads already), write data bit 8, the
registered dropped-sample pulse, the read selects of ``IRQ_STATUS`` and
``IRQ_ENABLE`` and the register access state. One term is ORed into the D
input of ``irq_level`` and one into that of read data bit 8. The flops are
reset by a multiplexer that passes the core reset of ``regfile`` and holds
them in reset while ``test_mode`` is 1.

The plan estimated 13 gates. The patch uses 14, because the OR into read
data bit 8 is an inverter and a NAND rather than a multiplexer. That path
had 1.17 ns to spare, and the first patch took the nearest free multiplexer,
about 180 um away, and missed setup by 0.087 ns in the flow's timing. The
inverter and NAND stand 90 um from the register and leave it +0.44 ns.

==============  ===========  ================  =====  ==================  ==========================================
Gate            Spare cell   Kind              Group  Place (um)          Inputs, output
==============  ===========  ================  =====  ==================  ==========================================
status flop     spare_68_8   sg13g2_sdfrbpq_1  68     (1196.9, 391.2)     next status, held reset
enable flop     spare_25_9   sg13g2_sdfrbpq_1  25     (1114.8, 304.3)     next enable, held reset
reset hold      spare_26_6   sg13g2_mux2_1     26     (1085.3, 500.9)     ``test_mode`` copy, core reset, tie low
enable mux      spare_24_6   sg13g2_mux2_1     24     (1081.4, 96.4)      write enable (low), data bit 8, enable
clear           spare_68_1   sg13g2_nand2_1    68     (1173.6, 391.2)     clear strobe, data bit 8
hold            spare_68_0   sg13g2_nand2_1    68     (1171.7, 391.2)     clear, status
drop            spare_68_5   sg13g2_inv_1      68     (1180.6, 391.2)     dropped-sample pulse
next status     spare_33_1   sg13g2_nand2_1    33     (1270.6, 300.5)     hold, drop
level term      spare_25_1   sg13g2_nand2_1    25     (1074.2, 300.5)     status, enable
level OR        spare_34_6   sg13g2_mux2_1     34     (1283.0, 500.9)     level term, old ``irq_level`` input, tie high
status read     spare_33_0   sg13g2_nand2_1    33     (1271.0, 296.7)     ``IRQ_STATUS`` select, status
enable read     spare_25_0   sg13g2_nand2_1    25     (1072.3, 300.5)     ``IRQ_ENABLE`` select, enable
read term       spare_109_1  sg13g2_nand2_1    109    (1170.2, 206.0)     status read, enable read
read gate       spare_32_1   sg13g2_nand2_1    32     (1273.0, 104.0)     read term, register access
read inverter   spare_32_4   sg13g2_inv_1      32     (1279.4, 104.0)     old read data bit 8 input
read OR         spare_32_0   sg13g2_nand2_1    32     (1269.1, 104.0)     read inverter, read gate
==============  ===========  ================  =====  ==================  ==========================================

``build/eco/spares_used.txt`` lists each cell with the nets on its pins.
Every group used keeps at least one free flop and two free two-input gates
(group 68 keeps its second flop and both NORs).

Nets and layers
---------------

The patch changes the pins of 43 nets: 16 new nets, 12 existing nets that
gained or lost a pin (the tapped signals, the old D inputs of the two
registers) and 15 tie nets of the groups used. Only those 43 are routed, and
every other net of the final DEF is the same as in release 1.1, text for
text. Sign-off's ``frozen`` check agrees: 43 nets rerouted, no cell added,
removed, moved or resized, and the ports, pins, pin order, outline,
placement, base layers, clock tree, TopVia1 and TopMetal1 unchanged.

``make eco-compare-gds`` compares the filled GDS with release 1.1's, every
cell's shapes on each layer and the placement of every cell, vias included:

===============================  =====================================================
Layers                           Result
===============================  =====================================================
Metal1 to Metal5, Via1 to Via4   differ (new and removed wiring, and via cells)
Metal2 to Metal5 fill            differ (the fill follows the new wiring)
Metal1 fill, TopVia1, TopMetal1  same, with TopMetal1's fill
Activ, GatPoly, Cont, NWell,     same, and no standard cell or RAM placed differently
pSD and the other base layers
===============================  =====================================================

The masks to remake are therefore Metal1 to Metal5 and Via1 to Via4. Most
of the changed nets were already routed on Metal4 and Metal5 in release
1.1 (the old D input of ``irq_level`` runs 900 um on Metal5), and removing
their wiring changes those layers whatever the new routes use. Metal1
changes only where new Via1 cells stand on cell pins.

What failed on the way
----------------------

* The spare gates carry the don't-touch mark that kept repair off them, and
  the first reconnection stopped on it. The patch clears the mark for each
  reconnection and sets it again.
* With the other nets held, the router found no access point for the
  output of the first multiplexer that the patch took (``spare_25_6``):
  another net's Metal2 wire ran over its pin, which was free to cross while
  the pin was unconnected. The patch now skips a spare whose pins lie under
  another net's Metal2 wire or a via from Metal1 or Metal2. It skipped 211
  nearer candidates, most of them multiplexers, whose pins are covered in
  most groups. The routing then had no violation.
* Writing the routed scratch layout failed on a held special wire of odd
  width. The route step drops the held wiring again before it writes.
* The LEF abstract of the ECO differs from release 1.1's byte for byte,
  only because its pins come in another order. ``make eco-check-views``
  compares it pin by pin.
* The first scan case for the unheld flops passed, because the scan bench
  starts from a reset and the flops then hold known values. The case now
  gives them an unknown next state, which is what a tester sees of flops
  outside the chains.

Figures before and after
------------------------

Both columns come from the clean-checkout run of run record *Release 1.2*,
which rebuilt release 1.1 before the ECO.

=======================================  ==================  ==================
Figure                                   Release 1.1         Release 1.2 (ECO)
=======================================  ==================  ==================
Setup slack, slow corner (sign-off)      +0.170 ns           +0.170 ns
Hold slack, fast corner (sign-off)       +0.045 ns           +0.045 ns
Setup slack, slow corner (flow)          +0.188 ns           +0.163 ns
Slack at read data bit 8 (flow)          +1.17 ns            +0.44 ns
Registers (sign-off count)               11,888              11,890
Power at the workload                    87.40 mW            87.40 mW
IR drop at the workload, VDD and VSS     0.557%, 0.718%      0.557%, 0.718%
IR drop at 1.25 x the workload           0.897%              0.897%
BIST power and drop                      82.17 mW, 0.632%    82.18 mW, 0.632%
Clock skew, ``core_clk`` (sign-off)      0.348 ns            0.348 ns
Antenna violations (flow and sign-off)   0                   0
Spare groups that count                  117 of 117          117 of 117
Farthest cell from a counted group       142.0 um            142.0 um
Farthest cell from a free NAND, mux      146.2, 139.0 um     177.7, 213.4 um
Decap share                              4.42%               4.42%
Nets rerouted, cells moved               --                  43, 0
=======================================  ==================  ==================

The flow's setup slack is read from the ECO database, which is read from
the final DEF, and release 1.1's from the router's own database. Sign-off
reads the DEF of both and finds the same worst paths, which the ECO does not
touch. The spares' reach is unchanged because every group used keeps a free
flop and a free two-input gate. The nearest free NAND and multiplexer are
farther now, because the ECO took both NANDs of four groups and four
multiplexers.

Scan coverage
-------------

The two new flops join no chain and are held in reset in test mode, so the
scan check captures no unknown bit (``make eco-check-scan``), and joined to
the core reset alone they pass two unknown bits into the capture
(``make eco-check-scan-bad``). The logic that only sets and reads the new
bits is not observed in scan: the two flops, the reset multiplexer, the
enable multiplexer, the clear, hold, drop, next-status and level-term gates
and the four read gates. Their 46 pins carry 92 stuck-at faults. The two
ORs add one each, on the new-term input held at its non-controlling value.
That is 94 of the 559,296 stuck-at faults on the pins of the block's logic
cells, or 0.017%. The count is from pins; no fault simulation was run.

Not checked
-----------

* The ECO's nets were checked for antennas by the layout tool and by
  sign-off, which found none, so no jumper or spare buffer was needed. The
  ECO stage has no antenna repair of its own: it reports the count, and a
  violation would fail sign-off's antenna check. The stricter antenna deck
  that the sign-off notes give was not run.
* The held wiring keeps every other net's shapes, but the router was free to
  use any track next to them, so coupling on neighbouring nets changed
  slightly. Sign-off's timing on the extracted layout covers that.
