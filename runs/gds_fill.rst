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

Metal2 and Metal3 stay short of 35% because the RAMs, over a quarter of
the die, carry only their own 36 to 40% on those layers and may take no
fill, and the logic between them is routed too densely to leave room for
boxes of 1 um. One 800 um window over the keep-out's corner also stays
under the local minimum of 25% on Metal2 (rule M2Fil.h), since the keep-out
takes no fill. TopMetal2 belongs to the chip, so the block has none, and its density
rule cannot be met inside the block either.
