Runs
====

Each row is a run of the layout flow on the full netlist that decided
something. Slack is in ns at the slow corner in ``func`` for setup and at
the fast corner for hold, overflow is what global routing left above the
adjusted capacity, and DRC is the router's own count (the sign-off row
gives sign-off's own slack). Area is the design
area of the cells and RAMs as the layout reports it, without fill cells.
The ECO row is the flow's own timing of the ECO database, which is read
from the final DEF; its global routing figure does not apply, because only
the 43 changed nets were routed.

=========================  ============  ======  ======  ======  ========  ===  ===========
Run                        Stage         WNS     TNS     Hold    Overflow  DRC  Area (um2)
=========================  ============  ======  ======  ======  ========  ===  ===========
`place_first`_             place_detail  0.070   0.000   -0.737  --        --   2,353,450
`cts_distance`_            cts           0.205   0.000   0.029   --        --   2,488,103
`cts_gates`_               cts           0.224   0.000   0.030   --        --   2,452,555
`route_first`_             route_detail  -0.131  -1.522  0.030   217       0    2,489,899
`eco_decap`_               eco           0.048   0.000   0.050   --        0    2,490,982
`scan_pins`_               route_global  --      --      --      --        --   --
`full_clean`_              final         0.142   0.000   0.045   88        0    2,481,551
`signoff_first`_           sign-off      0.278   0.000   0.006   88        0    2,481,551
`freeze_build`_            final         0.110   0.000   0.034   151       0    2,478,899
`signoff_freeze`_          sign-off      0.090   0.000   0.034   151       0    2,478,899
`signoff_release`_         sign-off      0.090   0.000   0.034   151       0    2,478,899
`place_modes`_             place_detail  0.431   0.000   --      --        --   2,323,629
`place_modes`_             final         0.381   0.000   0.050   85        0    2,466,323
`signoff_fill`_            sign-off      0.232   0.000   0.048   85        0    2,466,323
`closure_layout`_          final         0.053   0.000   0.051   --        0    --
`closure_layout`_          final         0.041   0.000   0.046   105       0    2,498,548
`closure_layout`_          eco           0.117   0.000   0.055   100       0    2,517,821
`closure_layout`_          final         0.163   0.000   0.059   95        0    2,516,477
`release_1_0`_             sign-off      0.134   0.000   0.050   95        0    2,516,477
`outline_1_1`_             place_detail  0.382   0.000   --      --        --   2,343,684
`outline_1_1`_             final         0.188   0.000   0.047   152       0    2,508,740
`release_1_1`_             sign-off      0.170   0.000   0.045   152       0    2,508,740
`eco_overrun_irq`_         eco final     0.163   0.000   0.047   --        0    2,508,740
`release_1_2`_             sign-off      0.170   0.000   0.045   --        0    2,508,740
`power_recovery`_          final         0.086   0.000   0.027   257       0    2,504,917
`power_recovery`_          final         0.396   0.000   0.030   410       0    2,499,390
`release_1_3`_             sign-off      0.411   0.000   0.055   410       0    2,499,390
`release_1_3`_ (89a944d)   sign-off      0.411   0.000   0.055   410       0    2,499,390
`speed_retime`_            final         -0.277  -24.99  0.030   410       0    2,499,390
`speed_retime`_            sign-off      -0.262  -20.97  0.055   410       0    2,499,390
`speed_grade`_             place_detail  0.012   0.000   --      --        --   2,323,778
`speed_grade`_             route_global  0.343   0.000   0.050   213       --   2,489,094
`speed_grade`_             final         0.377   0.000   0.037   213       0    2,489,094
`release_1_4`_             sign-off      0.405   0.000   0.044   213       0    2,489,094
`bridge_response`_         --            --      --      --      --        --   --
`release_1_5`_ (first)     final         0.013   0.000   0.064   59        0    2,497,710
`release_1_5`_ (first)     sign-off      -0.065  -0.206  0.062   59        0    2,497,710
`release_1_5`_             final         0.204   0.000   0.061   175       0    2,483,139
`release_1_5`_             sign-off      0.107   0.000   0.069   175       0    2,483,139
`release_1_5_1`_ (first)   final         -0.061  -0.086  0.044   94        --   --
`release_1_5_1`_           final         0.096   0.000   0.061   94        0    2,489,310
`release_1_5_1`_           sign-off      0.122   0.000   0.071   94        0    2,489,310
=========================  ============  ======  ======  ======  ========  ===  ===========

The hold figure of ``place_first`` is at the slow corner with ideal clocks,
before the clock tree. From ``speed_retime`` on, every figure is at the
160 MHz grade's 6.25 ns. The ``speed_retime`` rows time release 1.3's
layout at that period, first with the project's own timer and then with
sign-off's timing check alone. The ``bridge_response`` row is a record of
RTL simulations and has no layout figures. The first ``release_1_5`` rows
are the build of the release 1.5 netlist in the project's checkout with the
limit repair fixed and 20% of the slew and load limits in hand; the others
are the release run. The first ``release_1_5_1`` row is the build of the
changed shift constraints in the project's checkout before the routed
repair was mended; the others are its release run.

.. _place_first: place_first.rst
.. _cts_distance: cts_distance.rst
.. _cts_gates: cts_gates.rst
.. _route_first: route_first.rst
.. _eco_decap: eco_decap.rst
.. _scan_pins: scan_pins.rst
.. _full_clean: full_clean.rst
.. _signoff_first: signoff_first.rst
.. _freeze_build: freeze_build.rst
.. _signoff_freeze: signoff_freeze.rst
.. _signoff_release: signoff_release.rst
.. _place_modes: place_modes.rst
.. _signoff_fill: signoff_fill.rst
.. _closure_layout: closure_layout.rst
.. _release_1_0: release_1_0.rst
.. _outline_1_1: outline_1_1.rst
.. _release_1_1: release_1_1.rst
.. _eco_overrun_irq: eco_overrun_irq.rst
.. _release_1_2: release_1_2.rst
.. _power_recovery: power_recovery.rst
.. _release_1_3: release_1_3.rst
.. _power_breakdown: power_breakdown.rst
.. _bridge_response: bridge_response.rst
.. _release_1_5: release_1_5.rst
.. _release_1_5_1: release_1_5_1.rst
.. _speed_retime: speed_retime.rst
.. _speed_grade: speed_grade.rst
.. _release_1_4: release_1_4.rst

The last whole sign-off run, that of release 1.5.1, is recorded in
`release_1_5_1 <release_1_5_1.rst>`_, with the capture order's check on
release 1.5's layout and on its own; release 1.5's is in
`release_1_5 <release_1_5.rst>`_ and release 1.4's in
`release_1_4 <release_1_4.rst>`_, its re-timing and closure in
`speed_retime <speed_retime.rst>`_ and `speed_grade <speed_grade.rst>`_.
Release 1.3's is in `release_1_3 <release_1_3.rst>`_, the power breakdown before it in
`power_breakdown <power_breakdown.rst>`_ and the gating and its closure in
`power_recovery <power_recovery.rst>`_. Earlier runs are in
`release_1_2 <release_1_2.rst>`_, `eco_overrun_irq <eco_overrun_irq.rst>`_
(the ECO that made release 1.2, whose scripts stand only in its own commit),
`release_1_1 <release_1_1.rst>`_, `release_1_0 <release_1_0.rst>`_, `signoff_fill <signoff_fill.rst>`_, `signoff_release <signoff_release.rst>`_ and `signoff_freeze <signoff_freeze.rst>`_. The mutant check's first
run and the bench's answer to its survivors are in `mutants_index <mutants_index.rst>`_.
The density fill of the final GDS is recorded in `gds_fill <gds_fill.rst>`_, and the first
keep-out check of the final GDS in `keepout_check <keepout_check.rst>`_. The memory bypass
and its scan check are in `memory_bypass <memory_bypass.rst>`_.

``signoff.csv`` is written by the sign-off command when ``make signoff``
runs with ``SIGNOFF_FLAGS=--record``, and later runs are held to it. Do not
edit it by hand.
