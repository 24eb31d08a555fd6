First placement of the full RTL
===============================

The first synthesis of every unit at full size gave 58,335 cells with
11,892 registers and 1,028,151 um2 of standard cells (1,201,060 um2 after
the scan-flop swap). The floorplan stage sized the outline from that area
to 2,376 x 1,584 um with a 396 um keep-out, 52.4% of the area left by the
macros, their halos and the keep-out. Detailed placement held 69,140 cells
(8,327 buffers and 1,426 tie cells added by repair).

Placed timing in ``func`` at the slow corner, with scan flops, clock gates,
5% derates and 3% uncertainty, met the plan's bound of -0.35 ns on its
first pass, so no RTL change was needed for it::

    TIMING place_detail func setup_wns 0.070 setup_tns 0.000 hold_wns -0.737 hold_tns -694.094

The worst setup path runs from ``u_regfile.read_link_number[1]`` to
``u_regfile.rdata[3]``, the register file's read multiplexer over four
links of eighteen registers, with 0.07 ns to spare. The next ones are the
saturating ``OVERRUN_COUNT`` increment (0.21 ns). Reset recovery has
3.92 ns of slack, through a chain of 20 buffers on the core reset that the
clock-tree stage later rebuilt as a tree. The hold misses (-0.737 ns) were
the RAM inputs before the clock tree and were left to the hold repair
after it.

=====================  ==========  ==========
Mode, slow corner      Setup WNS   Hold WNS
=====================  ==========  ==========
``func``               +0.070      -0.737
``shift``              +25.126     +0.229
``mbist``              +0.070      -0.737
=====================  ==========  ==========

Not checked at this stage: congestion, which global routing judged later
(`route_first <route_first.rst>`_).
