#!/usr/bin/env python3
"""Write a small GDS for the layer check's bad case

The top cell stap holds one Metal1 box and one TopMetal2 box, so
scripts/check_layers.py must fail on it. The file is generated at each run
and not kept.
"""

import struct
import sys


def record(kind, datatype, payload=b""):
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


def boundary(layer, x1, y1, x2, y2):
    points = ints(x1, y1, x2, y1, x2, y2, x1, y2, x1, y1)
    return (record(0x08, 0) + record(0x0D, 2, shorts(layer)) + record(0x0E, 2, shorts(0))
            + record(0x10, 3, points) + record(0x11, 0))


def main():
    path = sys.argv[1]
    stamp = shorts(2026, 1, 1, 0, 0, 0) * 2
    data = record(0x00, 2, shorts(600)) + record(0x01, 2, stamp) + record(0x02, 6, b"CASE")
    data += record(0x03, 5, real8(0.001) + real8(1e-9))
    data += record(0x05, 2, stamp) + record(0x06, 6, b"stap")
    data += boundary(8, 0, 0, 10000, 1000)
    data += boundary(134, 0, 0, 10000, 10000)
    data += record(0x07, 0) + record(0x04, 0)
    open(path, "wb").write(data)
    print("wrote %s" % path)


if __name__ == "__main__":
    main()
