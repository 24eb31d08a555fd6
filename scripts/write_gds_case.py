#!/usr/bin/env python3
"""Bad GDS cases of the layer check"""

import argparse
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings
from check_layers import read_keepout_side

MICRON = 1000
SETTINGS = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
DIE_WIDTH = int(round(float(SETTINGS["die_width"]) * MICRON))
DIE_HEIGHT = int(round(float(SETTINGS["die_height"]) * MICRON))
METAL1, METAL2, METAL3, METAL1_FILL, TOP_METAL2, OUTLINE = (8, 0), (10, 0), (30, 0), (8, 22), (134, 0), (189, 0)


def record(kind, datatype, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def shorts(*values):
    return struct.pack(">%dh" % len(values), *values)


def ints(*values):
    return struct.pack(">%di" % len(values), *values)


def real8(value):
    """An eight-byte GDSII real"""
    if value == 0:
        return bytes(8)
    exponent = 64
    mantissa = value
    while mantissa >= 1:
        mantissa /= 16
        exponent += 1
    while mantissa < 1 / 16:
        mantissa *= 16
        exponent -= 1
    return struct.pack(">Q", (exponent << 56) | int(mantissa * (1 << 56)))


def boundary(spec, x1, y1, x2, y2):
    points = ints(x1, y1, x2, y1, x2, y2, x1, y2, x1, y1)
    return (record(0x08, 0) + record(0x0D, 2, shorts(spec[0])) + record(0x0E, 2, shorts(spec[1]))
            + record(0x10, 3, points) + record(0x11, 0))


def path(spec, width, *points):
    return (record(0x09, 0) + record(0x0D, 2, shorts(spec[0])) + record(0x0E, 2, shorts(spec[1]))
            + record(0x21, 2, shorts(0)) + record(0x0F, 3, ints(width))
            + record(0x10, 3, ints(*points)) + record(0x11, 0))


def sref(name, x, y, reflect=False, angle=0.0):
    transform = record(0x1A, 1, shorts(-0x8000 if reflect else 0)) + (record(0x1C, 5, real8(angle)) if angle else b"")
    return record(0x0A, 0) + record(0x12, 6, name) + transform + record(0x10, 3, ints(x, y)) + record(0x11, 0)


def aref(name, columns, rows, x, y, pitch_x, pitch_y):
    lattice = ints(x, y, x + columns * pitch_x, y, x, y + rows * pitch_y)
    return (record(0x0B, 0) + record(0x12, 6, name) + record(0x13, 2, shorts(columns, rows))
            + record(0x10, 3, lattice) + record(0x11, 0))


def structure(name, body, stamp):
    return record(0x05, 2, stamp) + record(0x06, 6, name) + body + record(0x07, 0)


def chip_layers_case(side):
    """One Metal1 box and one TopMetal2 box, clear of the keep-out"""
    return [(b"stap", boundary(METAL1, 0, 0, 10 * MICRON, MICRON) + boundary(TOP_METAL2, 0, 0, 10 * MICRON, 10 * MICRON))]


def keepout_case(side):
    """Three Metal3 boxes that cross into the keep-out, a Metal2 wire that
    stops at its edge, and a Metal1 fill box beyond the die"""
    west, south = DIE_WIDTH - side, DIE_HEIGHT - side
    tile = boundary(METAL3, 0, 0, 10 * MICRON, 2 * MICRON)

    # Place the tile turned and mirrored, 0.24 um into the keep-out
    body = sref(b"CASE_TILE", west - 1760, south + 100 * MICRON, reflect=True, angle=90.0)

    # Array 2 x 2 tiles, whose east column reaches 1 um in
    body += aref(b"CASE_TILE", 2, 2, west - 21 * MICRON, south + 200 * MICRON, 12 * MICRON, 4 * MICRON)

    # Stop a wire at the keep-out's west edge, and put fill above the die
    body += path(METAL2, MICRON, west - 50 * MICRON, south + 300 * MICRON, west, south + 300 * MICRON)
    body += boundary(METAL1_FILL, west + 10 * MICRON, DIE_HEIGHT + 125, west + 11 * MICRON, DIE_HEIGHT + 1125)
    return [(b"CASE_TILE", tile), (b"stap", body)]


CASES = {"chip-layers": chip_layers_case, "keepout": keepout_case}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("gds")
    args = parser.parse_args()

    # Write the library header, then the case's cells with the die outline on top
    side = int(round(read_keepout_side() * MICRON))
    stamp = shorts(2026, 1, 1, 0, 0, 0) * 2
    data = record(0x00, 2, shorts(600)) + record(0x01, 2, stamp) + record(0x02, 6, b"CASE")
    data += record(0x03, 5, real8(0.001) + real8(1e-9))
    for name, body in CASES[args.case](side):
        if name == b"stap":
            body = boundary(OUTLINE, 0, 0, DIE_WIDTH, DIE_HEIGHT) + body
        data += structure(name, body, stamp)
    data += record(0x04, 0)
    open(args.gds, "wb").write(data)
    print("wrote %s, case %s" % (args.gds, args.case))


if __name__ == "__main__":
    main()
