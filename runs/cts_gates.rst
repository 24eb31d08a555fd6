Clock tree kept
===============

With the clock gates at their registers and no set buffer distance, the
tree of ``core_clk`` has 11 levels and a latency of 1.89 to 1.99 ns on
placement estimates. ``fabric_clk`` has 19 buffers and 3 levels::

    [INFO CTS-0901]  Latency 1886.8 - 1988.1 ps, skew 101.3 ps, largest slew at a register 111.6 ps
    [INFO CTS-0901]  Latency 416.4 - 419.6 ps, skew 3.2 ps, largest slew at a register 44.2 ps

The constraints are read again after the tree, so that port budgets count
from its mean arrival. Setup was then repaired at the slow corner and hold
at both, in all three modes at once. Hold repair added 3,184 delay cells,
most of them on the RAM inputs, which carry 0.1 ns of extra hold
uncertainty.

==========  =============  =============
Mode        Setup (slow)   Hold (fast)
==========  =============  =============
func        0.224          0.030
shift       24.414         0.030
mbist       0.224          0.030
==========  =============  =============

``scan_en`` and both reset ports each drive one buffer tree (1 to 3 pins at
the port).
