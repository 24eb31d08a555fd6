#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of the STAP block"""

import argparse
import collections
import hashlib
import os
import re
import sys

import klayout.db as db

# Layers that a metal-only change may touch: the routing metals and vias with
# their fill, pins and text. Any other layer is a base layer.
METAL = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)$")


def layer_names():
    """Names of the kit's layers by number and datatype, from its layer properties"""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    text = open(path).read()
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", entry)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    if not names:
        raise RuntimeError("no layer names in %s" % path)
    return names


def digest(path):
    """A digest of each layer's shapes in every cell, the placements of each
    cell, and the layers that each cell holds with its children"""
    layout = db.Layout()
    layout.read(path)
    layers = collections.defaultdict(lambda: [0, hashlib.sha256()])
    placements = collections.defaultdict(list)
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if not shapes:
                continue
            entry = layers[(info.layer, info.datatype)]
            entry[0] += len(shapes)
            entry[1].update(cell.name.encode())
            for shape in shapes:
                entry[1].update(shape.encode())
        for instance in cell.each_inst():
            placements[instance.cell.name].append("%s %s" % (cell.name, instance.cplx_trans))
    placed = {name: (len(lines), hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest())
              for name, lines in placements.items()}
    contents = {}
    for cell in layout.each_cell():
        held = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                held.add((info.layer, info.datatype))
        contents[cell.name] = held
    return {key: (value[0], value[1].hexdigest()) for key, value in layers.items()}, placed, contents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="write the table to this file")
    args = parser.parse_args()

    names = layer_names()
    print("reading %s" % args.before)
    before, before_placed, before_contents = digest(args.before)
    print("reading %s" % args.after)
    after, after_placed, after_contents = digest(args.after)

    # A cell placed differently changes every layer it holds: vias are placed
    # as cells of their own, and standard cells and RAMs hold base layers
    failures = []
    moved = {}
    for name in sorted(set(before_placed) | set(after_placed)):
        old = before_placed.get(name, (0, ""))
        new = after_placed.get(name, (0, ""))
        if old == new:
            continue
        held = before_contents.get(name, set()) | after_contents.get(name, set())
        base = sorted(names.get(key, "unnamed") for key in held if not METAL.match(names.get(key, "").split(".")[0]))
        if base:
            failures.append("cell %s is placed differently (%d before, %d after) and holds %s"
                            % (name, old[0], new[0], " ".join(base)))
        for key in held:
            moved.setdefault(key, []).append("%s %d to %d" % (name, old[0], new[0]))

    rows = []
    changed = []
    for key in sorted(set(before) | set(after) | set(moved)):
        name = names.get(key, "unnamed")
        shapes_before = before.get(key, (0, ""))
        shapes_after = after.get(key, (0, ""))
        same = shapes_before[1] == shapes_after[1] and key not in moved
        label = "%s %d/%d" % (name, key[0], key[1])
        placed = "; placed cells %s" % ", ".join(moved[key]) if key in moved else ""
        rows.append("%-26s %10d %10d  %s%s" % (label, shapes_before[0], shapes_after[0],
                                              "same" if same else "differs", placed))
        if not same:
            changed.append(label)
            if not METAL.match(name.split(".")[0]):
                failures.append("base layer %s differs" % label)

    table = ["%-26s %10s %10s  %s" % ("layer", "before", "after", "shapes")] + rows
    print("\n".join(table))
    print("layers that differ: %s" % (" ".join(changed) or "none"))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(table) + "\n")
            report.write("layers that differ: %s\n" % (" ".join(changed) or "none"))
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("layer comparison: fail")
        return 1
    print("layer comparison: pass, only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
