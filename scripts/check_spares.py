#!/usr/bin/env python3
"""Spare-group reach of a placed STAP layout"""

import argparse
import os
import re
import sys

import numpy

from check_floorplan import read_def, read_lef_sizes

REACH_UM = 150.0
NOT_LOGIC = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|RM_IHPSG13_)")
GROUP = re.compile(r"^spare_(\d+)_")


def cell_sizes():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return read_lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")])


def spare_groups(components, sizes):
    """Centres of the logic cells, and each group's members as (name, master, centre)"""
    cells, members = [], {}
    for name, (master, x, y, orient) in components.items():
        if NOT_LOGIC.match(master):
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        cells.append(centre)
        group = GROUP.match(name)
        if group:
            members.setdefault(int(group.group(1)), []).append((name, master, centre))
    return cells, members


def group_centres(members):
    return numpy.array([numpy.mean([centre for name, master, centre in members[number]], axis=0)
                        for number in sorted(members)])


def nearest_distances(cells, groups):
    nearest = numpy.empty(len(cells))
    points = numpy.array(cells)
    for first in range(0, len(points), 20000):
        block = points[first:first + 20000]
        gaps = numpy.hypot(block[:, None, 0] - groups[None, :, 0], block[:, None, 1] - groups[None, :, 1])
        nearest[first:first + 20000] = gaps.min(axis=1)
    return nearest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--table", help="write the groups' places to this file")
    args = parser.parse_args()

    sizes = cell_sizes()
    print("reading %s" % args.def_file)
    components = read_def(args.def_file)[2]

    # Centres of the logic cells and of each spare group
    cells, members = spare_groups(components, sizes)
    if not members:
        print("FAIL no spare group found")
        print("spare check: fail")
        return 1
    groups = group_centres(members)
    print("spare groups: %d, logic cells: %d" % (len(groups), len(cells)))

    # Distance from each cell to its nearest group
    nearest = nearest_distances(cells, groups)
    beyond = int((nearest > REACH_UM).sum())
    print("farthest cell from a spare group: %.1f um (limit %.0f um), %d cells beyond"
          % (nearest.max(), REACH_UM, beyond))

    if args.table:
        with open(args.table, "w") as table:
            table.write("group,x_um,y_um\n")
            for number, (x, y) in zip(sorted(members), groups):
                table.write("%d,%.1f,%.1f\n" % (number, x, y))
        print("wrote %s" % args.table)

    if beyond:
        print("spare check: fail")
        return 1
    print("spare check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
