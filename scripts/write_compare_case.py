#!/usr/bin/env python3
"""Bad case of the GDS comparison: a moved cell and a changed base layer"""

import argparse
import os
import sys

import klayout.db as db


def write(path, moved):
    layout = db.Layout()
    layout.dbu = 0.001
    activ = layout.layer(1, 0)
    metal1 = layout.layer(8, 0)
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)

    # Draw a cell with a base layer and a via cell
    cell = layout.create_cell("case_cell")
    cell.shapes(activ).insert(db.Box(0, 0, 1000, 2000))
    cell.shapes(metal1).insert(db.Box(100, 100, 900, 1900))
    via = layout.create_cell("case_via")
    via.shapes(via1).insert(db.Box(0, 0, 190, 190))
    via.shapes(metal1).insert(db.Box(-50, -50, 240, 240))
    via.shapes(metal2).insert(db.Box(-50, -50, 240, 240))

    # Place them, and in the changed layout move the cell and the via, reroute
    # the wire and add a shape of Activ
    top = layout.create_cell("stap")
    shift = 2000 if moved else 0
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(shift, 0))))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Point(5000 + shift, 5000))))
    top.shapes(metal2).insert(db.Box(0, 5000, 8000 + shift, 5200))
    if moved:
        top.shapes(activ).insert(db.Box(9000, 0, 10000, 1000))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    write(args.before, False)
    write(args.after, True)
    print("wrote %s and %s" % (args.before, args.after))
    return 0


if __name__ == "__main__":
    sys.exit(main())
