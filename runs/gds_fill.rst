Density fill
============

The final GDS is merged from the DEF with the kit's cell and RAM layouts,
and fill is added in the top cell on the fill datatype (22) of each layer.
The kit's density rules ask for 35% of the die on Activ and on Metal1 to
Metal5 and 25% on TopMetal1, over the whole die.

The first fill used one box size a layer on a fixed grid, 1.0 um from drawn
metal, and left every metal under its minimum. Filling was then changed to
passes of shrinking boxes, with strips along each layer's routing
direction and small squares on shifted grids, at 0.45 um from drawn metal
(the rule is 0.42 um). Metal1 fill also goes between the rails of the fill
cells, which hold nothing else on that layer. The fill is drawn in the top
cell, so the kit's cells stay as they are.

=========  ======  ==========  ======  =====================
Layer      Least   First fill  Passes  Passes, Metal1 fixed
=========  ======  ==========  ======  =====================
Metal1     35%     32.7%       33.3%   42.4%
Metal2     35%     23.4%       27.5%   28.4%
Metal3     35%     26.2%       29.6%   30.6%
Metal4     35%     29.2%       33.7%   35.4%
Metal5     35%     30.0%       34.7%   37.1%
TopMetal1  25%     31.1%       31.1%   31.4%
Activ      35%     35.2%       35.2%   35.1%
GatPoly    15%     19.3%       19.3%   19.4%
=========  ======  ==========  ======  =====================

The passes at first dropped every Metal1 box between the fill cells' rails,
because the boxes touched the clearance of the grid's own rails. The last
column is the kept run, read by the kit's density deck in sign-off. A
further trial with longer strips and a clearance of 0.43 um raised Metal2
only to 28.9%, so it was not kept.

With those passes Metal2 and Metal3 stayed short of 35%. The reason given
then was that the logic between the RAMs is routed too densely to leave
room for boxes of 1 um. A measurement of the ``freeze_build`` GDS showed
otherwise: outside the RAMs, drawn Metal2 covered only 7.9% and its fill
17.1%, while 52.8% of that area lay 0.42 um clear of Metal2 in parts at
least 1 um wide (Metal3: 10.6%, 16.3% and 47.8%). Boxes on a fixed grid
were lost wherever they touched the clearance of a wire, which is most of
the room between routes.

Fill from the free room
-----------------------

Metal2 to Metal4 are now filled from the free room itself: all that lies
0.45 um clear of drawn metal and outside the RAMs, the keep-out and the
die's edge, keeping only parts more than 1 um wide, cut by a grid at a
5.5 um pitch into pieces of at most 4.9 um. Pieces stand 0.6 um apart side
by side and 0.9 um apart end to end along the layer's routing direction,
so an empty area so filled carries 74.5% metal, under the local limit of
75%. Three grids were tried on the ``freeze_build`` layout, each on Metal2
and Metal3 alone, as printed by the GDS stage:

=====================================  ======  ======
Pitch and gaps (um)                    Metal2  Metal3
=====================================  ======  ======
5.0, 0.8 both ways                     36.9%   36.7%
5.0, 0.6 both ways (77% when empty)    39.0%   38.5%
5.5 x 3.3, 0.6 both ways               37.4%   37.2%
5.5, 0.6 side by side, 0.9 end to end  38.4%   37.8%
=====================================  ======  ======

The last was kept, since the second would exceed 75% in an empty window.

The first sign-off of this fill (``signoff_fill``) passed every density
rule but TM2.c, and failed the filler width and space rules: opening the
room by a 1 um square leaves necks and corners where two squares meet on a
diagonal (2,058 width and 1,367 space markers on Metal2, fewer on Metal3
and Metal4). The stage now leaves out every piece that breaks either rule,
measured as the kit measures them, and stops if any marker remains.

On the final layout of ``place_modes`` (after its ECO round) the GDS stage
prints Metal1 42.4%, Metal2 37.9%, Metal3 37.6%, Metal4 44.0%, Metal5
38.1%, TopMetal1 31.9% and Activ 35.1%. A scan of every 800 um window
inside the die, at a 50 um step, found at least 30.8% on Metal2, 31.5% on
Metal3 and 37.6% on Metal4, all in the window at the keep-out's corner,
(1577, 785) to (2377, 1585). These are the GDS stage's and the scan's own
figures; the sign-off command's density deck gives the judged ones
(``signoff_fill``).

TopMetal2 belongs to the chip, so the block has none, and its global
density rule (TM2.c) cannot be met inside the block. It stands in
``signoff/pending`` as a fault of the check for a block, and
``make check-layers`` shows that the block draws nothing on TopVia2 or
TopMetal2.
