First route
===========

Global routing used adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above. It left overflow only against the adjusted capacity, with real
tracks free at every edge::

    [INFO GRT-9010] 160 gcell edges exceed the adjusted capacity by 217 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1296.0, 1324.8) (1324.8, 1353.6) um: 105% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest spots are the mouths of the covariance channels, where they
open west into the engine column, and the east edge of the west column. A
trial at 0.5 on Metal2 and 0.4 on Metal3 still left 47 tracks over the
adjusted capacity at the same place, so the adjustments were kept, and the
detailed router was left to use the free tracks. It finished with no
violations and no antenna violation in under a minute of routing on four
threads.

Setup read 0.6 ns worse at the first global route than after the tree, as
expected, and was repaired there. After detailed routing and extraction,
34 endpoints missed setup at the slow corner:

==========  ===========  ============  ===============
Stage       Setup (ns)   TNS (ns)      Hold fast (ns)
==========  ===========  ============  ===============
cts         0.224        0.000         0.030
global      -0.930       -8.649        -0.564
repaired    0.044        0.000         0.031
routed      -0.131       -1.522        0.030
==========  ===========  ============  ===============

The routed misses went to the ECO stage (`eco_decap <eco_decap.rst>`_).

The clock tree's registers spread over 0.46 ns after routing, against
0.10 ns on placement estimates. The later registers sit behind the clock
gates of the tap line and the correlators. A trial of the layout tool's
tree repair on the routed design brought the spread to 0.24 ns but setup
to -0.41 ns, so it was not kept. Setup and hold are met with the tree as it
stands.
