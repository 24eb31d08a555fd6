#!/usr/bin/env python3
"""STAP LEF abstract check"""

import argparse
import re
import sys

from check_floorplan import SOUTH_PORTS, WEST_PORTS, read_def, read_settings, rectangle_union_area

CHIP_LAYERS = ("TopMetal2", "TopVia2")
SUPPLY_LAYER = "TopMetal1"
TOP_LEVEL = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO")
MACRO_LEVEL = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "OBS", "END")
PIN_LEVEL = ("DIRECTION", "USE", "SHAPE", "PORT", "END")


def read_lef(path):
    """The block's size, its pins as {name: (use, [(layer, box)])} and its obstructions"""
    size, pins, obstructions, unparsed = None, {}, [], []
    scope, pin, layer = "top", None, None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if scope == "top":
            if keyword == "MACRO":
                scope = "macro"
            elif keyword not in TOP_LEVEL:
                unparsed.append(number)
        elif scope == "macro":
            if keyword == "SIZE" and len(words) == 5:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", []]
                scope = "pin"
            elif keyword == "OBS":
                scope, layer = "obs", None
            elif keyword == "END":
                scope = "top"
            elif keyword not in MACRO_LEVEL:
                unparsed.append(number)
        elif scope == "pin":
            if keyword == "USE":
                pins[pin][0] = words[1]
            elif keyword == "PORT":
                scope, layer = "port", None
            elif keyword == "END":
                scope = "macro"
            elif keyword not in PIN_LEVEL and not keyword.startswith("ANTENNA"):
                unparsed.append(number)
        else:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and layer:
                box = tuple(float(word) for word in words[1:5])
                if scope == "port":
                    pins[pin][1].append((layer, box))
                else:
                    obstructions.append((layer, box))
            elif keyword == "END":
                scope = "pin" if scope == "port" else "macro"
            elif keyword != "CLASS":
                unparsed.append(number)
    return size, pins, obstructions, unparsed


def planned_taps(settings_path):
    """The supply taps of the settings, as shares of the die's width and height"""
    taps = re.search(r"^set supply_taps \{(.*)\}\s*$", open(settings_path).read(), re.M)
    return re.findall(r"\{([\d.]+) ([\d.]+)\}", taps.group(1)) if taps else []


def overlaps(one, other):
    return one[0] < other[2] and one[2] > other[0] and one[1] < other[3] and one[3] > other[1]


def edges(box, width, height):
    found = []
    if box[0] <= 0:
        found.append("west")
    if box[1] <= 0:
        found.append("south")
    if box[2] >= width:
        found.append("east")
    if box[3] >= height:
        found.append("north")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_file")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose ports the abstract must have")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    side = float(read_settings(args.settings)["keepout_side"])
    taps = len(planned_taps(args.settings))
    if not taps:
        fail("%s gives no supply taps" % args.settings)
    print("reading %s" % args.def_file)
    layout = read_def(args.def_file)
    die, ports = layout[1], layout[3]
    print("reading %s" % args.lef_file)
    size, pins, obstructions, unparsed = read_lef(args.lef_file)
    for number in unparsed:
        fail("unparsed line %d" % number)
    if size is None:
        fail("no SIZE")
        print("LEF check: %d failures" % len(failures))
        return 1

    # Compare the outline with the die
    width, height = size
    die_size = (die[2] - die[0], die[3] - die[1])
    if abs(width - die_size[0]) > 0.001 or abs(height - die_size[1]) > 0.001:
        fail("size %.3f x %.3f um is not the die's %.3f x %.3f um" % (width, height, *die_size))
    keepout = (width - side, height - side, width, height)
    print("block %.2f x %.2f um, keep-out %.2f um square from (%.2f, %.2f)"
          % (width, height, side, keepout[0], keepout[1]))

    # Check the obstructions
    overlap = [box for layer, box in obstructions if layer == "OVERLAP"]
    for layer, box in obstructions:
        if layer != "OVERLAP" and overlaps(box, keepout):
            fail("%s obstruction (%g %g %g %g) enters the keep-out" % (layer, *box))
        if layer in CHIP_LAYERS:
            fail("%s obstruction (%g %g %g %g) on the chip's layer" % (layer, *box))
    print("obstructions: %s" % ", ".join(sorted({layer for layer, box in obstructions})))

    # Check the OVERLAP outline against the L shape
    if not overlap:
        fail("no OVERLAP obstruction gives the L-shaped outline")
    else:
        inside = all(box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height for box in overlap)
        area = rectangle_union_area(overlap)
        expected = width * height - side * side
        entering = [box for box in overlap if overlaps(box, keepout)]
        print("OVERLAP: %d rectangles, %.0f um2 of %.0f um2" % (len(overlap), area, expected))
        if entering or not inside or abs(area - expected) > 1.0:
            fail("OVERLAP outline of %.0f um2 is not the die less the keep-out (%.0f um2)" % (area, expected))

    # Check the pins against the layout's ports
    for name in sorted(set(ports) - set(pins)):
        fail("pin %s of the layout is missing" % name)
    for name in sorted(set(pins) - set(ports)):
        fail("pin %s is not a port of the layout" % name)

    # Check every pin shape, and each signal pin's edge
    supply = 0
    for name, (use, shapes) in sorted(pins.items()):
        if not shapes:
            fail("pin %s has no shape" % name)
        for layer, box in shapes:
            if overlaps(box, keepout):
                fail("pin %s on %s (%g %g %g %g) enters the keep-out" % (name, layer, *box))
            if layer in CHIP_LAYERS:
                fail("pin %s lies on the chip's %s" % (name, layer))
        if use in ("POWER", "GROUND"):
            supply += 1
            if any(layer != SUPPLY_LAYER for layer, box in shapes):
                fail("supply pin %s has shapes off %s" % (name, SUPPLY_LAYER))
            if len(shapes) != taps:
                fail("supply pin %s has %d shapes, not one at each of the %d taps" % (name, len(shapes), taps))
            continue
        base = name.split("[")[0]
        wanted = "west" if WEST_PORTS.match(base) else "south" if SOUTH_PORTS.match(base) else None
        if wanted is None:
            fail("pin %s has no edge in the pin plan" % name)
            continue
        for layer, box in shapes:
            if wanted not in edges(box, width, height):
                fail("pin %s at (%g, %g) is not on the %s edge" % (name, box[0], box[1], wanted))
    print("pins: %d, of which %d supply, against %d ports" % (len(pins), supply, len(ports)))

    if failures:
        print("LEF check: %d failures" % len(failures))
        return 1
    print("LEF check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
