Clock tree with a set buffer distance
=====================================

The first clock tree was built with the kit's fanout limit (clusters of 8)
and a buffer distance of 100 um, which the tree builder raised to 151 um.
Timing closed after repair, but the tree of ``core_clk`` was 32 levels deep
and 4,586 buffers large::

    [INFO CTS-0017]     Max level of the clock tree: 31.
    [INFO CTS-0901]  Latency 4331.0 - 4454.7 ps, skew 123.7 ps
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 2029.3 ps before its last register.

A walk down the tree showed the cause in part. The clock gate of link 1's
correlator stood at (1674, 662) um, beside the logic of its enable, while
its 224 registers lie in the west column near x = 300 um. Its branch needed
12 buffers in a row, and the tree delayed every other register to match.

Two changes followed. The clock stage now moves every clock gate to the
middle of its registers before the tree is built, and the buffer distance
is left to the tree builder.

=========================  ==========  ===========  ========
Tree                       Levels      Latency      Buffers
=========================  ==========  ===========  ========
distance 100 um            31          4.33-4.45    4,586
gates moved, distance set  32          4.24-4.34    4,770
gates moved, no distance   11          1.89-1.99    3,850
=========================  ==========  ===========  ========

Moving the gates alone did not shorten the tree, so the set distance was
the main cause. See `cts_gates <cts_gates.rst>`_ for the run that was kept.
