#!/usr/bin/env python3
"""Chip layers and keep-out check of the STAP GDS"""

import argparse
import math
import os
import re
import struct
import sys
import time

# TopMetal2 carries the chip's supply straps, so the block draws nothing on
# it or on the via below it, fill included.
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

# The die is read from the outline on prBoundary. A prBoundary rectangle
# equal to the die is the only shape excepted in the keep-out, because it
# marks the outline and holds no material.
BOUNDARY_LAYER = 189

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(REPOSITORY, "flow", "settings.tcl")

# GDSII record types
HEADER, BGNSTR, STRNAME, ENDSTR, ENDLIB = 0x00, 0x05, 0x06, 0x07, 0x04
UNITS, BOUNDARY, PATH, SREF, AREF, TEXT = 0x03, 0x08, 0x09, 0x0A, 0x0B, 0x0C
LAYER, DATATYPE, WIDTH, XY, ENDEL, SNAME = 0x0D, 0x0E, 0x0F, 0x10, 0x11, 0x12
COLROW, TEXTTYPE, STRANS, MAG, ANGLE = 0x13, 0x16, 0x1A, 0x1B, 0x1C
PATHTYPE, NODE, NODETYPE, BOX, BOXTYPE = 0x21, 0x15, 0x2A, 0x2D, 0x2E
BGNEXTN, ENDEXTN = 0x30, 0x31
KINDS = {BOUNDARY: "boundary", PATH: "path", TEXT: "text", BOX: "box", NODE: "node"}
TYPE_RECORDS = (DATATYPE, TEXTTYPE, NODETYPE, BOXTYPE)


class Shape:
    __slots__ = ("layer", "datatype", "kind", "points", "width", "pathtype", "extensions", "box")


class Reference:
    __slots__ = ("name", "points", "reflect", "magnification", "angle", "columns", "rows")


class Cell:
    def __init__(self, name):
        self.name = name
        self.shapes = []
        self.references = []
        self.box = None
        self.measured = False


def read_keepout_side(path=SETTINGS):
    """The keep-out's side in um, as the floorplan sets it"""
    for line in open(path):
        match = re.match(r"^set keepout_side\s+([0-9.]+)\s*$", line)
        if match:
            return float(match.group(1))
    raise ValueError("%s sets no keepout_side" % path)


def real8(data):
    """An eight-byte GDSII real"""
    value = struct.unpack(">Q", data)[0]
    sign = -1 if value >> 63 else 1
    exponent = ((value >> 56) & 0x7F) - 64
    return sign * (value & ((1 << 56) - 1)) / float(1 << 56) * 16.0 ** exponent


def read_gds(path):
    """Cells, the database unit in metres, and the element count of a GDS"""
    data = open(path, "rb").read()
    if len(data) < 4 or data[2] != HEADER:
        raise ValueError("%s is not a GDSII stream" % path)
    cells, cell, element, unit, elements = {}, None, None, None, 0
    position, ended = 0, False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError("bad record length %d at byte %d" % (length, position))
        body = data[position + 4:position + length]
        position += length

        if record == ENDLIB:
            ended = True
            break
        if record == UNITS:
            unit = real8(body[8:16])
        elif record == BGNSTR:
            cell = None
        elif record == STRNAME:
            name = body.rstrip(b"\0").decode("ascii", "replace")
            if name in cells:
                raise ValueError("cell %s is defined twice" % name)
            cell = cells[name] = Cell(name)
        elif record == ENDSTR:
            cell = None
        elif record in KINDS:
            element = Shape()
            element.kind, element.width, element.pathtype = KINDS[record], 0, 0
            element.extensions = [0, 0]
            elements += 1
        elif record in (SREF, AREF):
            element = Reference()
            element.reflect, element.magnification, element.angle = False, 1.0, 0.0
            element.columns, element.rows = (1, 1) if record == SREF else (0, 0)
            elements += 1
        elif element is None:
            continue
        elif record == LAYER:
            element.layer = struct.unpack(">h", body)[0]
        elif record in TYPE_RECORDS:
            element.datatype = struct.unpack(">h", body)[0]
        elif record == XY:
            values = struct.unpack(">%di" % (len(body) // 4), body)
            element.points = list(zip(values[0::2], values[1::2]))
        elif record == WIDTH:
            element.width = struct.unpack(">i", body)[0]
        elif record == PATHTYPE:
            element.pathtype = struct.unpack(">h", body)[0]
        elif record == BGNEXTN:
            element.extensions[0] = struct.unpack(">i", body)[0]
        elif record == ENDEXTN:
            element.extensions[1] = struct.unpack(">i", body)[0]
        elif record == SNAME:
            element.name = body.rstrip(b"\0").decode("ascii", "replace")
        elif record in (STRANS, MAG, ANGLE) and isinstance(element, Shape):
            continue
        elif record == STRANS:
            flags = struct.unpack(">H", body)[0]
            if flags & 0x0006:
                raise ValueError("absolute magnification or angle in a reference to %s" % element.name)
            element.reflect = bool(flags & 0x8000)
        elif record == MAG:
            element.magnification = real8(body)
        elif record == ANGLE:
            element.angle = real8(body)
        elif record == COLROW:
            element.columns, element.rows = struct.unpack(">hh", body)
        elif record == ENDEL:
            if cell is None:
                raise ValueError("an element outside any cell at byte %d" % position)
            if isinstance(element, Shape):
                element.box = bounds([point for polygon in outlines(element) for point in polygon])
                cell.shapes.append(element)
            else:
                cell.references.append(element)
            element = None
    if not ended:
        raise ValueError("%s ends without ENDLIB" % path)
    if unit is None:
        raise ValueError("%s has no UNITS record" % path)
    return cells, unit, elements


# Geometry: a transform is (xx, xy, yx, yy, dx, dy), applied as
# (xx x + xy y + dx, yx x + yy y + dy)

IDENTITY = (1.0, 0.0, 0.0, 1.0, 0.0, 0.0)


def apply(transform, point):
    xx, xy, yx, yy, dx, dy = transform
    return (xx * point[0] + xy * point[1] + dx, yx * point[0] + yy * point[1] + dy)


def compose(outer, inner):
    a = outer
    b = inner
    return (a[0] * b[0] + a[1] * b[2], a[0] * b[1] + a[1] * b[3],
            a[2] * b[0] + a[3] * b[2], a[2] * b[1] + a[3] * b[3],
            a[0] * b[4] + a[1] * b[5] + a[4], a[2] * b[4] + a[3] * b[5] + a[5])


def placements(reference, corners=False):
    """The transforms that a reference places its cell with, or those at
    the corners of an array, which bound all the others"""
    radians = math.radians(reference.angle)
    # Round the sine and cosine so that right angles stay exact
    cosine, sine = round(math.cos(radians), 12), round(math.sin(radians), 12)
    m = reference.magnification
    flip = -1.0 if reference.reflect else 1.0
    linear = (m * cosine, -m * sine * flip, m * sine, m * cosine * flip)
    origin = reference.points[0]
    if reference.columns == 1 and reference.rows == 1 and len(reference.points) == 1:
        return [linear + (float(origin[0]), float(origin[1]))]
    if len(reference.points) != 3 or reference.columns < 1 or reference.rows < 1:
        raise ValueError("array reference to %s has no lattice" % reference.name)
    column = ((reference.points[1][0] - origin[0]) / reference.columns,
              (reference.points[1][1] - origin[1]) / reference.columns)
    row = ((reference.points[2][0] - origin[0]) / reference.rows,
           (reference.points[2][1] - origin[1]) / reference.rows)
    if corners:
        columns, rows = sorted({0, reference.columns - 1}), sorted({0, reference.rows - 1})
    else:
        columns, rows = range(reference.columns), range(reference.rows)
    return [linear + (origin[0] + i * column[0] + j * row[0], origin[1] + i * column[1] + j * row[1])
            for i in columns for j in rows]


def bounds(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def path_polygons(shape):
    """A path as one quadrilateral per segment. Each segment's inner ends
    reach half the width further, which covers a right-angle joint exactly
    and a sharper one with a little to spare."""
    half = abs(shape.width) / 2.0
    if shape.pathtype == 2:
        start_extension, end_extension = half, half
    elif shape.pathtype == 4:
        start_extension, end_extension = shape.extensions
    elif shape.pathtype == 1:
        # Round ends drawn as square ones overstate each end's corners
        start_extension, end_extension = half, half
    else:
        start_extension, end_extension = 0.0, 0.0
    points = shape.points
    polygons = []
    last = len(points) - 2
    for index in range(len(points) - 1):
        (x1, y1), (x2, y2) = points[index], points[index + 1]
        length = math.hypot(x2 - x1, y2 - y1)
        if length == 0:
            continue
        ux, uy = (x2 - x1) / length, (y2 - y1) / length
        before = start_extension if index == 0 else half
        after = end_extension if index == last else half
        ax, ay = x1 - ux * before, y1 - uy * before
        bx, by = x2 + ux * after, y2 + uy * after
        nx, ny = -uy * half, ux * half
        polygons.append([(ax + nx, ay + ny), (bx + nx, by + ny), (bx - nx, by - ny), (ax - nx, ay - ny)])
    if not polygons:
        x, y = points[0]
        polygons.append([(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)])
    return polygons


def outlines(shape):
    """A shape as polygons in its cell, or a point for text and nodes"""
    if shape.kind in ("boundary", "box"):
        return [shape.points]
    if shape.kind == "path":
        return path_polygons(shape)
    return [shape.points[:1]]


def clip(polygon, box):
    """The part of a polygon inside a box"""
    x1, y1, x2, y2 = box
    edges = ((lambda p: p[0] >= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[0] <= x2, lambda p, q: (x2, p[1] + (q[1] - p[1]) * (x2 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[1] >= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1)),
             (lambda p: p[1] <= y2, lambda p, q: (p[0] + (q[0] - p[0]) * (y2 - p[1]) / (q[1] - p[1]), y2)))
    result = list(polygon)
    for inside, cross in edges:
        if not result:
            break
        points, result = result, []
        for index, point in enumerate(points):
            previous = points[index - 1]
            if inside(point):
                if not inside(previous):
                    result.append(cross(previous, point))
                result.append(point)
            elif inside(previous):
                result.append(cross(previous, point))
    return result


def area(polygon):
    total = 0.0
    for index, (x2, y2) in enumerate(polygon):
        x1, y1 = polygon[index - 1]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def overlap(box, other):
    """Whether two boxes share some area"""
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def within(box, other):
    return box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]


def merge(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def moved(transform, box):
    """The bounds of a box after a transform"""
    x1, y1, x2, y2 = box
    return bounds([apply(transform, point) for point in ((x1, y1), (x2, y1), (x2, y2), (x1, y2))])


def cell_box(cells, cell, active=()):
    """A cell's extent over every layer and level, memoized"""
    if cell.measured:
        return cell.box
    if cell.name in active:
        raise ValueError("cell %s contains itself" % cell.name)
    box = None
    for shape in cell.shapes:
        box = merge(box, shape.box)
    for reference in cell.references:
        if reference.name not in cells:
            raise ValueError("cell %s places %s, which the GDS does not define" % (cell.name, reference.name))
        child = cell_box(cells, cells[reference.name], active + (cell.name,))
        if child is not None:
            for transform in placements(reference, corners=True):
                box = merge(box, moved(transform, child))
    cell.box, cell.measured = box, True
    return box


def top_cell(cells):
    placed = {reference.name for cell in cells.values() for reference in cell.references}
    tops = sorted(name for name in cells if name not in placed)
    if len(tops) == 1:
        return cells[tops[0]]
    if "stap" in tops:
        print("  cells placed nowhere: %s; stap is taken as the top" % ", ".join(tops))
        return cells["stap"]
    raise ValueError("no single top cell: %s" % (", ".join(tops) or "none"))


def read_die(top, cells):
    """The die from the top cell's outline marker, else from its extent"""
    marks = [shape for shape in top.shapes if shape.layer == BOUNDARY_LAYER and shape.datatype == 0
             and shape.kind in ("boundary", "box")]
    if len(marks) > 1:
        raise ValueError("the top cell has %d outline shapes on %d/0" % (len(marks), BOUNDARY_LAYER))
    if marks:
        box = bounds(marks[0].points)
        if area(marks[0].points) != (box[2] - box[0]) * (box[3] - box[1]):
            raise ValueError("the outline on %d/0 is not a rectangle" % BOUNDARY_LAYER)
        return box, "the outline on %d/0" % BOUNDARY_LAYER
    box = cell_box(cells, top)
    if box is None:
        raise ValueError("the top cell is empty")
    return box, "the top cell's extent"


def layer_names():
    """Names from the kit's layer table, when the kit is at hand"""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    if os.path.isfile(path):
        text = open(path).read()
        for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
            names[(int(layer), int(datatype))] = name
    return names


class Finding:
    def __init__(self):
        self.count = 0
        self.kinds = {}
        self.cells = {}
        self.box = None

    def add(self, kind, cell_name, box):
        self.count += 1
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        self.cells[cell_name] = self.cells.get(cell_name, 0) + 1
        self.box = merge(self.box, box)


def survey(cells, top, die, keepout, excepted):
    """Every shape that reaches into the keep-out or out of the die, by layer"""
    inside, outside = {}, {}
    stack = [(top, IDENTITY)]
    while stack:
        cell, transform = stack.pop()
        for reference in cell.references:
            child = cells[reference.name]
            if child.box is None:
                continue
            for placement in placements(reference):
                whole = compose(transform, placement)
                box = moved(whole, child.box)
                if overlap(box, keepout) or not within(box, die):
                    stack.append((child, whole))
        for shape in cell.shapes:
            box = shape.box if transform is IDENTITY else moved(transform, shape.box)
            if within(box, die) and not overlap(box, keepout):
                continue
            if id(shape) in excepted:
                continue
            polygons = [[apply(transform, point) for point in polygon] for polygon in outlines(shape)]
            box = bounds([point for polygon in polygons for point in polygon])
            key = (shape.layer, shape.datatype)
            if not within(box, die):
                outside.setdefault(key, Finding()).add(shape.kind, cell.name, box)
            if not overlap(box, keepout):
                continue
            if shape.kind in ("text", "node"):
                inside.setdefault(key, Finding()).add(shape.kind, cell.name, box)
                continue
            parts = [part for part in (clip(polygon, keepout) for polygon in polygons) if area(part) > 0]
            if parts:
                inside.setdefault(key, Finding()).add(shape.kind, cell.name,
                                                      bounds([point for part in parts for point in part]))
    return inside, outside


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def describe(where, finding, micron):
    kinds = ", ".join("%d %s" % (count, kind) for kind, count in sorted(finding.kinds.items()))
    ranked = sorted(finding.cells.items(), key=lambda item: (-item[1], item[0]))
    cells = ", ".join("%s %d" % item for item in ranked[:4]) + (", ..." if len(ranked) > 4 else "")
    x1, y1, x2, y2 = (value * micron for value in finding.box)
    return ("      %s: %s, in %s, x %.3f to %.3f, y %.3f to %.3f um"
            % (where, kinds, cells, x1, x2, y1, y2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--settings", default=SETTINGS)
    args = parser.parse_args()
    started = time.time()

    # Read the keep-out's size and the GDS
    try:
        side = read_keepout_side(args.settings)
    except (OSError, ValueError) as error:
        print("layers check: fail, no keep-out size: %s" % error)
        return 1
    print("reading %s" % args.gds)
    try:
        cells, unit, elements = read_gds(args.gds)
        top = top_cell(cells)
        die, source = read_die(top, cells)
        cell_box(cells, top)
    except (OSError, ValueError, struct.error, AttributeError, TypeError) as error:
        print("layers check: fail, cannot read the GDS: %s" % error)
        return 1
    print("layers: %d cells, %d elements, read in %.1f s" % (len(cells), elements, time.time() - started))
    if elements == 0:
        print("layers check: fail, the GDS holds no element")
        return 1
    failures = []

    # Count the chip's layers in every cell
    for number, name in sorted(CHIP_LAYERS.items()):
        shapes = {}
        for cell in cells.values():
            for shape in cell.shapes:
                if shape.layer == number:
                    shapes[shape.kind] = shapes.get(shape.kind, 0) + 1
        total = sum(shapes.values())
        detail = ", ".join("%d %s" % (count, kind) for kind, count in sorted(shapes.items()))
        print("  %-9s (%d) %s%s" % (name, number, counted(total, "element"), " (%s)" % detail if detail else ""))
        if total:
            failures.append("the block draws on the chip's layers")

    # Place the keep-out at the die's northeast corner
    micron = unit / 1e-6
    side_units = side / micron
    keepout = (die[2] - side_units, die[3] - side_units, die[2], die[3])
    print("die: %.3f x %.3f um from %s of %s" % ((die[2] - die[0]) * micron, (die[3] - die[1]) * micron,
                                                 source, top.name))
    print("keep-out: %.3f um square at the northeast corner (keepout_side in %s), x %.3f to %.3f, y %.3f to %.3f um"
          % (side, os.path.relpath(args.settings, REPOSITORY), keepout[0] * micron, keepout[2] * micron,
             keepout[1] * micron, keepout[3] * micron))
    if side_units <= 0 or side_units > min(die[2] - die[0], die[3] - die[1]):
        print("layers check: fail, the keep-out does not fit the die")
        return 1

    # Except the outline marks, which cover the whole die
    excepted = {id(shape) for shape in top.shapes if shape.layer == BOUNDARY_LAYER
                and shape.kind in ("boundary", "box") and bounds(shape.points) == die
                and area(shape.points) == (die[2] - die[0]) * (die[3] - die[1])}
    for shape in top.shapes:
        if id(shape) in excepted:
            print("  excepted: the die outline on %d/%d in %s" % (shape.layer, shape.datatype, top.name))

    # Look for shapes in the keep-out and beyond the die
    names = layer_names()
    inside, outside = survey(cells, top, die, keepout, excepted)
    layers = {(shape.layer, shape.datatype) for cell in cells.values() for shape in cell.shapes}
    print("shapes by layer:")
    print("  %-22s %-7s %8s %8s" % ("layer", "number", "keep-out", "outside"))
    for key in sorted(layers):
        name = names.get(key, CHIP_LAYERS.get(key[0], "layer"))
        found = [(where, table[key]) for where, table in (("keep-out", inside), ("outside", outside)) if key in table]
        counts = dict((where, finding.count) for where, finding in found)
        print("  %-22s %3d/%-3d %8d %8d" % (name, key[0], key[1], counts.get("keep-out", 0), counts.get("outside", 0)))
        for where, finding in found:
            print(describe(where, finding, micron))
    for found, where in ((inside, "inside the keep-out"), (outside, "outside the die")):
        total = sum(finding.count for finding in found.values())
        if total:
            failures.append("%s on %s %s" % (counted(total, "shape"), counted(len(found), "layer"), where))

    print("layers: checked in %.1f s" % (time.time() - started))
    for failure in sorted(set(failures), key=failures.index):
        print("layers check: fail, %s" % failure)
    if failures:
        return 1
    print("layers check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
