ECO rounds and the lost decap
=============================

The ECO stage repairs the routed database in rounds. The first version took
the fill cells out with the tool's filler removal before each round. The
decap cells have the same LEF class (CORE SPACER) as the fill cells, so they
went too, and the decap check failed on the final layout::

    decap: 0 cells, 0 um2, 0.00% of 1438890 um2 of standard cells (least 4%)
    decap check: fail

The stage now removes the fill cells by name and leaves the decap in place.

Each round aims 0.03 ns past zero, since the rerouted wires come out longer
than their estimates. Three rounds were needed:

=======  ===========  ===============  ===============
Round    Setup (ns)   Hold fast (ns)   Nets rerouted
=======  ===========  ===============  ===============
1        -0.131       0.030            3,153
2        -0.021       0.050            1,843
3        0.048        0.050            --
=======  ===========  ===============  ===============

All three modes then meet setup and hold at both corners, and the router
reports no violation.
