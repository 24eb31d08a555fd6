#!/usr/bin/env python3
"""Decap share of a placed STAP layout"""

import argparse
import os
import re
import sys

from check_floorplan import read_def, read_lef_sizes

LEAST_SHARE = 0.04
DECAP = re.compile(r"^sg13g2_decap_")
NOT_COUNTED = re.compile(r"^(sg13g2_fill_|RM_IHPSG13_)")


def decap_share(components, sizes):
    """Decap cells, their area and the area of the other standard cells"""
    decap_area, cell_area, decap_count = 0.0, 0.0, 0
    for master, x, y, orient in components.values():
        if NOT_COUNTED.match(master):
            continue
        width, height = sizes[master]
        if DECAP.match(master):
            decap_area += width * height
            decap_count += 1
        else:
            cell_area += width * height
    return decap_count, decap_area, cell_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes = read_lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")])
    print("reading %s" % args.def_file)
    components = read_def(args.def_file)[2]

    # Sum decap and the other standard cells
    decap_count, decap_area, cell_area = decap_share(components, sizes)
    share = decap_area / cell_area if cell_area else 0.0
    print("decap: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (least %.0f%%)"
          % (decap_count, decap_area, 100 * share, cell_area, 100 * LEAST_SHARE))

    if share < LEAST_SHARE:
        print("decap check: fail")
        return 1
    print("decap check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
