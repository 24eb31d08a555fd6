Release 1.3 timed at 6.25 ns
============================

Release 1.3's layout was rebuilt with ``make finish THREADS=8`` from commit
858cce0, whose synthesis and layout inputs are those of release 1.3
(933767f). Its routed database was then timed with the constraints of the
160 MHz grade: ``core_clk`` at 6.25 ns with 0.188 ns of setup uncertainty in
``func`` and ``mbist``, hold uncertainty 0.05 ns, and the budgets of the BIST
status and scan ports recomputed from the new period. Two timers read it:

* ``make endpoint-classes`` (``flow/endpoints.tcl`` with
  ``scripts/endpoint_classes.py``) extracts the wires and lists every
  endpoint below 0 ns for setup at the slow corner with 5% OCV, and below
  0.1 ns for hold at the fast corner, each mode and corner in a session of
  its own, then sorts them by unit and path kind.
* Sign-off's timing check alone (``signoff run --only timing``) on the
  same layout, with the new constraints and limits.

Sign-off read setup -0.262 ns at the slow corner in ``func`` and ``mbist``,
with 272 endpoints below zero and -20.97 ns in total, and hold +0.055 ns at
the fast corner. The project's timer, which extracts with the layout tool's
own rules, read -0.277 ns over 349 endpoints. Release 1.3 had signed off at
+0.411 ns with 6.944 ns.

Setup by class
--------------

Slow corner, 5% OCV, the same in ``func`` and ``mbist``. The skew share is
the mean of the capture register's late clock arrival less the launch
register's, so a negative share is skew that takes slack away.

=================================================  =====  ==========  ========  ==========
Class                                              Count  Worst (ns)  TNS (ns)  Skew share
=================================================  =====  ==========  ========  ==========
RAM read (``A_DOUT`` through the bypass mux)       301    -0.277      -22.581   +0.142
Correlator: carrier NCO and code reader into       29     -0.178      -1.579    -0.014
despreader
NCO adders (code NCO phase)                        7      -0.172      -0.350    -0.032
Lanes (tap select into the complex product)        7      -0.087      -0.247    +0.003
Clock gate enables (a despreader's dump gate)      1      -0.082      -0.082    -0.878
Engine multiply-accumulate                         2      -0.068      -0.106    +0.014
Register file (``CYCLE`` counter)                  1      -0.033      -0.033    +0.008
Snapshot write data                                1      -0.011      -0.011    -0.002
RAM input, sample port, epoch, crossings, scan     0      --          --        --
=================================================  =====  ==========  ========  ==========

The RAM reads are 86% of the failing endpoints and 90% of the total. By RAM,
the covariance pairs reach -0.277 ns (pair 3) and the code, weight and
snapshot RAMs -0.136 ns at worst. The other classes have no skew to speak
of, and the gate enable's share is the usual one of a clock gate, which
stands above its registers in the tree.

Hold at the fast corner had no endpoint below zero in any mode (own timer
+0.030 ns, sign-off +0.055 ns). Below 0.1 ns in ``shift`` stood 54 scan
shift paths into RAM capture registers (worst +0.030 ns), 35 capture paths
through the bypass (+0.057 ns), 167 other scan shift paths (+0.055 ns), 98
sample port registers (+0.059 ns) and 32 lane registers (+0.065 ns).

The RAMs' clock pins
--------------------

The lead of each RAM is the mean late arrival at its read capture registers
less the arrival at its clock pin, at the slow corner with extracted wires.
Release 1.3 delayed each covariance capture gate by two buffers, and left
the other eight RAMs' capture branches within 0.03 ns of their clock pin.

==========================  ==========
RAM                         Lead (ns)
==========================  ==========
Code RAMs, links 0 to 3     -0.029, -0.024, +0.021, +0.013
Covariance pair 0, a and b  +0.244, +0.183
Covariance pair 1, a and b  +0.218, +0.221
Covariance pair 2, a and b  +0.255, +0.254
Covariance pair 3, a and b  +0.157, +0.156
Snapshot RAMs a and b       +0.023, +0.090
Weight RAMs a and b         +0.038, +0.038
==========================  ==========

Synthesis and placement at 6.25 ns
----------------------------------

The same RTL was synthesized and placed with the new constraints on
release 1.3's outline. Synthesis reported that its estimate of the layout
missed 6.25 ns by 0.03 ns. With ideal clocks, placement left 27 endpoints
below zero, all of them RAM reads, worst -0.023 ns and -0.267 ns in total.
Every other class met.

=========================================  ==============  ==============
Figure                                     Release 1.3     At 6.25 ns
=========================================  ==============  ==============
Cells after synthesis                      56,939          57,284
Registers                                  11,906          11,906
Cell area after the scan swap (um2)        1,201,557       1,207,550
Placed design area with RAMs (um2)         2,321,193       2,323,624
Setup after placement, ideal clocks (ns)   +0.407 (6.944)  -0.023
=========================================  ==============  ==============

The faster netlist has 5,993 um2 (0.5%) more cell area after the scan swap.
At the locked die's height of 1,590 um, 52% of the free area holds
1,221,112 um2 of cells, so 13,562 um2 of the 19,555 um2 budget are left for
repair and any new registers.

Fixes, by class
---------------

* RAM read: designed skew at every RAM, its clock pins advanced about
  0.5 ns ahead of its capture registers from a buffer of their own on an
  earlier net of the tree. From the leads above, this gains about 0.25 to
  0.35 ns on the covariance reads and 0.45 to 0.5 ns on the others, for 16
  ``sg13g2_buf_8`` (377 um2) less the leaf buffers that fed only RAMs. The
  two delay buffers ahead of each covariance capture gate go, so no
  capture branch is delayed and scan shift into the capture registers keeps
  its hold. The RAMs' input registers give up the same 0.5 ns. At 6.25 ns
  release 1.3's worst RAM input path had +3.310 ns in ``func`` (a write
  select) and +1.838 ns in ``mbist`` (BIST write data), and the worst RAM
  input hold +0.186 ns at the slow corner, which the advance raises.
* Correlator, NCO adders, lanes, gate enables, engine, register file and
  snapshot: placement and repair at 6.25 ns. All of them met at placement,
  so their misses came from a layout repaired for 6.944 ns. No register is
  added.
* RTL re-pipelining is held back unless a class still misses after the
  layout at 6.25 ns. Each NCO would then precompute phase plus rate between
  takes, so that the phase still loads on the take edge.
