First sign-off of the filled layout
===================================

The first whole sign-off run read the layout of `full_clean
<full_clean.rst>`_. Setup and hold passed in every mode and corner, and so
did placement, antennas, the grid, the RAMs, LVS, the clock tree, the
constraints and the corners::

    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    PASS  lvs          13 of 13 items passed

Four faults of the back end were found.

A spare group's tie cell and its net were both named ``spare_0_high``. The
netlist reader refuses that, so the RTL, structure, crossing, equivalence,
power and IR checks could not run, and the parasitics of the 460 tie nets
were not matched::

    ERROR: Cannot add cell `\spare_0_high' because a signal with the same name was already created
    fail slow_1p08V_125C: 460 of 79586 loaded nets have no or partial parasitics: spare_0_high, spare_0_low_0, ...

The tie cells are now named ``spare_N_tie_high`` and ``spare_N_tie_low_K``.

The ``A_BIST_EN`` pins of the RAMs had a slew of 1.28 ns at the slow
corner, against the limit of 1 ns. They hang on ``mbist_mode``, which every
mode holds by case analysis, so the repairs had left its net alone. The
repairs now include the nets of such ports.

201 ports met logic with no buffer between. Every port now gets a buffer
of its own before the clock tree is built, the case-analysis ports by
name.

The density rules of Metal2, Metal3 and TopMetal2 failed, as the fill run
had foreseen (`gds_fill <gds_fill.rst>`_)::

    Metal2     Density % = 28.44%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 30.64%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The testbench's workload run failed on the RTL in the same run, so power
and IR could not be judged on this layout. A partial run on the rebuilt
layout, with the first three faults mended, passed equivalence.

Partial runs on the rebuilt layout
----------------------------------

With the port buffers and the tie names mended, a partial run (electrical
and parasitics) still found the ``A_BIST_EN`` slew at 1.42 ns. Its net is
driven by a buffer that timing repair had put in, not by the port, and the
limit repair skips any net that case analysis holds constant. The limit
repair now frees the mode pins while it runs and reads the constraints
again after it.

The next partial run passed slew and parasitics and left one load over its
limit::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap36455/X 331.9 fF (at most 300)

The layout tool's own extraction found no violation there, because sign-off
reads the slow corner's wires with 12% more capacitance. The limit repairs
now keep 20% of each limit in hand, up from 10%.

==========================  ======================  =====================
Item                        First run               After the changes
==========================  ======================  =====================
ports without a buffer      201                     0
A_BIST_EN slew (ns)         1.28                    within 1.0
loads over the limit        3                       1 at a 10% margin
nets without parasitics     460                     0
==========================  ======================  =====================
