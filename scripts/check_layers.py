#!/usr/bin/env python3
"""Layers that the STAP block leaves to the chip

The requirements give TopMetal2 to the chip's supply straps, which feed the
block at its TopMetal1 pins, so the block's GDS holds nothing on TopVia2 or
TopMetal2, fill included. This check reads the GDS stream record by record
and counts the elements on those layers in every cell. It stands in for the
kit's global TopMetal2 density rule, which only the chip can meet.
"""

import argparse
import struct
import sys

# Layer numbers of the kit's layer table
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

# Record types of the GDSII stream format
HEADER, ENDLIB, STRNAME, ENDEL, LAYER = 0x00, 0x04, 0x06, 0x11, 0x0D
ELEMENTS = {0x08: "boundary", 0x09: "path", 0x0C: "text", 0x2D: "box", 0x15: "node"}


def scan(path):
    """Count each element kind per layer, and the cells, in a GDS file"""
    data = open(path, "rb").read()
    counts, cells, elements = {}, 0, 0
    position, kind, ended = 0, None, False
    if len(data) < 4 or data[2] != HEADER:
        raise ValueError("%s is not a GDSII stream" % path)
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError("bad record length %d at byte %d" % (length, position))
        if record == STRNAME:
            cells += 1
        elif record in ELEMENTS:
            kind = ELEMENTS[record]
            elements += 1
        elif record == LAYER and kind is not None:
            layer = struct.unpack_from(">h", data, position + 4)[0]
            counts[(layer, kind)] = counts.get((layer, kind), 0) + 1
        elif record == ENDEL:
            kind = None
        elif record == ENDLIB:
            ended = True
            break
        position += length
    if not ended:
        raise ValueError("%s ends without ENDLIB" % path)
    return counts, cells, elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    print("reading %s" % args.gds)
    try:
        counts, cells, elements = scan(args.gds)
    except (OSError, ValueError, struct.error) as error:
        print("layers check: fail, cannot read the GDS: %s" % error)
        return 1
    print("layers: %d cells, %d elements" % (cells, elements))
    if elements == 0:
        print("layers check: fail, the GDS holds no element")
        return 1

    found = 0
    for number, name in sorted(CHIP_LAYERS.items()):
        shapes = {kind: count for (layer, kind), count in counts.items() if layer == number}
        total = sum(shapes.values())
        found += total
        detail = ", ".join("%d %s" % (count, kind) for kind, count in sorted(shapes.items()))
        print("  %-9s (%d) %d elements%s" % (name, number, total, " (%s)" % detail if detail else ""))
    if found:
        print("layers check: fail, the block draws on the chip's layers")
        return 1
    print("layers check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
