Keep-out check of the final GDS
===============================

The layer check was extended to read every shape of the final GDS, through
every cell and array, and to fail on any shape that crosses into the
keep-out square or out of the die (design review case R2-4). Its first run
was on the GDS of the release run in ``signoff_fill`` (commit ce69903),
which every own check had passed. It took 31 s and 1.7 GB, and it fails::

    die: 2376.000 x 1584.000 um from the outline on 189/0 of stap
    keep-out: 396.000 um square at the northeast corner (keepout_side in flow/settings.tcl), x 1980.000 to 2376.000, y 1188.000 to 1584.000 um
      Metal1.filler            8/22         0     1639
          outside: 1639 boundary, in stap 1639, x 0.725 to 2376.825, y 1584.125 to 1585.125 um
      pSD.drawing             14/0         44        0
          keep-out: 44 boundary, in sg13g2_fill_1 20, sg13g2_fill_2 10, sg13g2_sdfrbpq_1 6, sg13g2_fill_4 4, ..., x 1980.000 to 1980.070, y 1364.400 to 1447.920 um
      NWell.drawing           31/0         22        0
          keep-out: 22 boundary, in sg13g2_fill_1 10, sg13g2_fill_2 5, sg13g2_sdfrbpq_1 3, sg13g2_fill_4 2, ..., x 1980.000 to 1980.240, y 1366.330 to 1445.990 um
      Metal5.filler           67/22         0     1639
          outside: 1639 boundary, in stap 1639, x 0.725 to 2376.825, y 1584.125 to 1585.125 um
    layers check: fail, 66 shapes on 2 layers inside the keep-out
    layers check: fail, 3278 shapes on 2 layers outside the die

Every other layer, TopVia2 and TopMetal2 among them, has nothing in the
square and nothing beyond the die. KLayout's region operations on the same
file give the same counts.

Cause
-----

The cells at the east end of the rows west of the keep-out abut its west
edge at x = 1,980 um. Their NWell reaches 0.24 um and their pSD 0.07 um
past the cell outline, and so into the square. Only the rows in the
channels between the covariance pairs reach that far, which is why the
shapes lie between y = 1,364 and 1,448 um. The rows below the keep-out
already stop 7.56 um short of it, but the rows beside it do not.

The fill passes on a fixed grid (Metal1, Metal5, TopMetal1 and Activ) keep
every box that touches nothing forbidden. On Metal1 and Metal5 the last
pass, 1 um squares on a grid shifted by 0.725 um, has its top row 0.125 um
above the die. A box wholly outside the die touches neither the edge band
nor the keep-out, so that row was kept. The Metal2 to Metal4 fill is cut
from the room inside the die and is not affected.

Fix
---

Neither is fixed yet. The rows beside the keep-out should end short of its
west edge by a margin that covers the cells' well overhang and the spacing
that the PLL's own wells need, as the rows below it do. The fill should
keep only boxes that lie wholly inside the die less its edge clearance.
Both need a new layout and GDS, after which ``make check-layers`` must pass.

=============================  =============  ==============
Release GDS                    Old check      Extended check
=============================  =============  ==============
TopVia2 and TopMetal2 shapes   0, pass        0
Shapes inside the keep-out     not checked    66, fail
Shapes outside the die         not checked    3,278, fail
Run time                       6 s            31 s
=============================  =============  ==============

Not checked here: whether the chip's PLL can sit against shapes that end
exactly on the square's edge. That depends on the PLL's layout and is left
to the chip.
