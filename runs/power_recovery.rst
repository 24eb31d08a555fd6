Power recovery
==============

Release 1.2 drew 87.4 mW at the sustained workload, and 6,472 of its
11,890 registers ran on the free clock at about 6 uW each, whatever their
data did (run record *Power breakdown of release 1.2*). Release 1.3 gates
every bank of that breakdown that loads in few cycles, in hand-written RTL
behind the ``clock_gate`` wrapper, and keeps the strobes that clear
themselves on the free clock. The release run draws 54.95 mW at the
workload, 37% less than release 1.2 and 19.3 mW under the target of
74.3 mW (run record *Release 1.3*).

Before and after
----------------

Power by group in mW, from scripts/power_breakdown.py on sign-off's
per-instance power of release 1.2's release run (commit b370dc5) and of
release 1.3's release run. The release 1.3 tables are in
``runs/power_banks_1_3_workload.csv`` and ``runs/power_banks_1_3_bist.csv``.

=============================  ===========  ===========  =========
Group                          Release 1.2  Release 1.3  Change
=============================  ===========  ===========  =========
Clock buffers and inverters    19.215       13.066       -6.149
Clock gates                    0.249        0.635        +0.386
Registers, free-running        38.808       6.637        -32.171
Registers, gated               4.722        11.674       +6.952
Combinational logic            10.021       9.067        -0.954
RAM macros                     12.947       12.451       -0.496
Spare registers                1.437        1.417        -0.020
Fill, decap and antenna cells  0.004        0.004        0.000
Sum (sign-off ``power_mw``)    87.403       54.951       -32.452
=============================  ===========  ===========  =========

In BIST the block draws 46.98 mW, 0.85 times the workload's power (the
limit is 1.25 times), against 82.18 mW in release 1.2. The RAMs draw
22.28 mW of it, as before, and the gated banks outside the BIST path stay
closed.

The registers behind gates went from 5,418 behind 103 gates to 10,762
behind 240, and the free-running ones from 6,472 to 1,144. The clock tree
has 4,735 buffers against 3,903, because every gate has a tree of its own
below it, but draws 6.1 mW less, since most of those trees stop in most
cycles. Power by unit in mW:

===================  ===========  ===========
Unit                 Release 1.2  Release 1.3
===================  ===========  ===========
``u_weight_engine``  22.780       17.590
``u_weight_store``   11.234       9.266
``gen_link[0..3]``   17.345       5.399
``u_cov_pair0..3``   17.049       8.493
``gen_lane[0..1]``   6.304        6.407
``u_snapshot``       4.133        0.783
``u_regfile``        2.212        1.682
``u_ahb_bridge``     1.086        0.499
``u_sample_in``      0.911        0.181
``u_mbist_ctrl``     0.667        0.028
others               1.474        1.600
spare cells          2.206        3.019
===================  ===========  ===========

The spare cells' row grows, because their 228 flops stay on the free clock
while the tree around them shrank, so their share of each shared buffer
rose.

Each change
-----------

The registers' power of each change's banks in mW, before and after, from
the two bank tables. The clock tree below each gate and the enable
multiplexers that gating removed are not in these figures. Gates counts the
clock gates that the change adds.

==========================================  =========  =====  ======  =====  ======
Change                                      Registers  Gates  Before  After  Saved
==========================================  =========  =====  ======  =====  ======
RAM wrapper address, data and mask          1,020      16     6.010   1.345  4.666
RAM wrapper read capture                    768        16     4.656   1.033  3.623
RAM wrapper BIST and compare banks          284        16     1.774   0.009  1.765
``mbist_ctrl``                              74         1      0.468   0.004  0.464
NCO rate, phase and length banks            1,008      36     5.613   0.083  5.530
Code reader chip numbers and word           284        8      1.549   0.030  1.520
Sequencer stamps, counts and start values   409        14     2.429   0.106  2.323
Snapshot write and read, sample register    243        3      1.282   0.040  1.242
Covariance pair read registers              192        4      1.186   0.253  0.933
Register file windows, bridge data          174        6      0.991   0.028  0.964
Engine operands, entry and results          220        5      1.384   0.734  0.650
Engine multipliers and accumulators         460        9      3.511   2.668  0.843
Engine reciprocal                           80         1      0.413   0.017  0.396
Weight store lane and shadow words          128        2      1.018   0.575  0.443
Sum                                         5,344      137    32.285  6.925  25.360
==========================================  =========  =====  ======  =====  ======

The estimate made before the RTL changed gave 23.0 mW for the same banks,
and they saved 25.4 mW. The rest of the drop comes from the clock tree
(6.1 mW), the combinational logic that the enable multiplexers and the
held operands no longer switch (1.0 mW) and the RAMs (0.5 mW).

Where an NCO copy, the snapshot's or a covariance pair's read register or
the engine's entry register loads the same value that it holds, its gate
opens only when the two differ. The comparator stays quiet while its
inputs do, and the register keeps its function exactly, which the
equivalence proof and the bench confirm.

Cost
----

Synthesis gives 56,939 cells and 11,906 registers, against 60,462 and
11,888 for release 1.1's netlist, and 2,080,572 um2 with the RAMs against
2,099,667 um2. Gating removes about 3,500 enable multiplexers and adds 137
gates, 16 access flags and the comparators. The outline, derived again at
52% from the smaller netlist, shrinks from 2,385 x 1,590 um to
2,373 x 1,582 um.

The gates cost setup time in one place. The read capture registers of each
RAM sit below their own gate, and the tree builder gave that branch about
0.35 ns less latency than the RAM's clock pin. The covariance RAMs' read
path, the block's slowest, then met setup by only 0.086 ns in the flow.
Two buffers ahead of each of the eight covariance capture gates
(``flow/cts.tcl``) bring it back to 0.396 ns in the flow. Sign-off's slack
is in the record *Release 1.3*.

What failed on the way
----------------------

* The first layout passed slack but failed sign-off's crossing check. A
  scan chain ended on the middle stage of the request toggle's three-stage
  synchronizer, whose output then fed ``scan_out`` as well as the last
  stage. The scan stitch now keeps a stage whose output feeds one flop with
  that flop (``flow/scan_stitch.tcl``).
* The project's clock report read every mode with the BIST mode's
  constants, because the modes had no timing scene of their own. The gates
  whose enables that mode holds at 0 then passed no clock, and 469
  registers had no arrival. Each mode now has a scene, and the check fails
  on a register that no mode clocks.

Left out
--------

* Root gates above whole idle clusters (a correlator's NCOs, code reader
  and code RAM wrapper together) were not built. Each bank has its own gate
  next to its registers, and its tree stops with it. Only the buffers above
  the gates still run.
* The lanes' multipliers still switch outside their 42 cycles. The
  beamformer lanes draw 6.4 mW, as before, most of it in combinational
  logic. No data gating was added there.
* Drive strength was not recovered on paths with slack. The target was met
  with 19 mW to spare before any sizing change, and the repair settings
  were kept as they are.
* The 228 spare flops stay on the free clock, so that an ECO can use them
  as they are. With their share of the tree they draw 3.0 mW.
* The engine's pipeline descriptor ``stage`` (128 registers) stays free.
  It shifts in every cycle that an operation is issued, and its contents
  are not guarded by the valid bits everywhere they are read.
