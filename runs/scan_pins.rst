Scan pins on the AHB pins
=========================

After an RTL change the outline grew to 2,388 x 1,592 um, and global
routing of the back end stopped at once::

    [WARNING GRT-0031] At least 2 pins in position (2085.50um, 0.00um), layer Metal2, port scan_in[6].
    [ERROR GRT-0080] Invalid pin placement.

The scan stitch puts each chain's ports on the south edge below the
chain's ends. Chain 6 now starts at x = 2,086 um, under the keep-out, where
the AHB pins stand, and ``scan_in[6]`` landed 0.1 um from ``hrdata[18]``.

Each scan port now takes the nearest place on the track grid that lies at
least a micron and a track from every other pin on the south edge. The
same netlist then ran through to the final database:

==========  ==================  ====================
Run         scan_in[6] at (um)  Global routing
==========  ==================  ====================
before      2085.5              stops, GRT-0080
after       2079.4              routes, no overflow on real tracks
==========  ==================  ====================

The same run showed that the floorplan check fails on the global placement
of this netlist, where 12 cells still overlap the keep-out's edge. Detailed
placement moves them out, so the check now reads the legalized placement.
