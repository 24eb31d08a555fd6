#!/usr/bin/env python3
"""Spare-group reach of a placed STAP layout"""

import argparse
import os
import re
import sys
import time
from dataclasses import dataclass, field

import numpy

from check_floorplan import read_lef_sizes

REACH_UM = 150.0
NOT_LOGIC = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|RM_IHPSG13_)")
GROUP = re.compile(r"^spare_(\d+)_")
SPARE_CELL = re.compile(r"^spare_(\d+)_(\d+)$")
TIE_CELL = re.compile(r"^spare_(\d+)_tie_(?:low_\d+|high)$")
KINDS = {
    "sg13g2_nand2_1": "nand2",
    "sg13g2_nor2_1": "nor2",
    "sg13g2_inv_1": "inv",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_buf_1": "buf",
    "sg13g2_sdfrbpq_1": "flop",
}
KIND_ORDER = list(KINDS.values())
TWO_INPUT = {"nand2", "nor2"}
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
CLOCK_PIN = "CLK"


class LayoutError(Exception):
    pass


@dataclass
class SpareCell:
    name: str
    group: int
    master: str
    kind: str
    centre: tuple
    pins: dict = field(default_factory=dict)
    reasons: list = field(default_factory=list)

    @property
    def used(self):
        return bool(self.reasons)


@dataclass
class Group:
    number: int
    centre: tuple = None
    cells: list = field(default_factory=list)
    ties: list = field(default_factory=list)
    tie_nets: set = field(default_factory=set)
    problems: list = field(default_factory=list)

    @property
    def counts(self):
        return not self.problems


def cell_lef():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")


def cell_sizes():
    return read_lef_sizes([cell_lef()])


def pin_directions(path, masters):
    """Direction of each signal pin of the given masters"""
    found, master, pin = {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            master = words[1] if words[1] in masters else None
            pin = None
            if master:
                found[master] = {}
        elif master is None:
            continue
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            found[master][pin] = {}
        elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
            found[master][pin][words[0]] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
            if words[1] == master:
                master = None
            pin = None

    missing = sorted(set(masters) - set(found))
    if missing:
        raise LayoutError("%s has no macro %s" % (path, ", ".join(missing)))
    directions = {}
    for master, pins in found.items():
        directions[master] = {}
        for pin, keys in pins.items():
            if keys.get("USE", "SIGNAL") not in ("SIGNAL", "CLOCK"):
                continue
            if keys.get("DIRECTION") not in ("INPUT", "OUTPUT"):
                raise LayoutError("%s: pin %s of %s has direction %s" % (path, pin, master, keys.get("DIRECTION")))
            directions[master][pin] = keys["DIRECTION"]
    return directions


def section_span(text, name):
    start = text.find("\n%s " % name)
    if start < 0:
        return None
    end = text.find("\nEND %s" % name, start)
    if end < 0:
        return None
    return text.find(";", start) + 1, end


def read_components(text, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    span = section_span(text, "COMPONENTS")
    if not units or not span:
        raise LayoutError("%s has no %s" % (path, "UNITS" if not units else "COMPONENTS section"))
    units = int(units.group(1))
    components = {}
    for entry in text[span[0]:span[1]].split(";"):
        if not entry.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if not match:
            raise LayoutError("%s: unplaced or unparsed component '%s'" % (path, " ".join(entry.split())[:80]))
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)
    return components


def net_entry(entry, path):
    """A net's name, its pins and its USE, from one NETS entry"""
    words = entry.split()
    if len(words) < 2 or words[0] != "-":
        raise LayoutError("%s: unparsed net '%s'" % (path, " ".join(words)[:80]))
    pins, index = [], 2
    while index < len(words) and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise LayoutError("%s: unclosed pin in net %s" % (path, words[1]))
        if close < index + 3:
            raise LayoutError("%s: unparsed pin in net %s" % (path, words[1]))
        pins.append((words[index + 1], words[index + 2]))
        index = close + 1
    use = None
    for position in range(index, len(words) - 2):
        if words[position] == "+" and words[position + 1] == "USE":
            use = words[position + 2]
            break
    return words[1], pins, use


def read_spare_nets(text, path):
    """Every net that names a spare instance, as name -> (pins, use)"""
    span = section_span(text, "NETS")
    if not span:
        raise LayoutError("%s has no NETS section" % path)
    start, end = span
    nets, seen, position = {}, set(), start
    while True:
        position = text.find("spare_", position, end)
        if position < 0:
            break
        first = max(text.rfind(";", start, position) + 1, start)
        last = text.find(";", position, end)
        if last < 0:
            raise LayoutError("%s: the last net of the NETS section has no end" % path)
        if first not in seen:
            seen.add(first)
            name, pins, use = net_entry(text[first:last], path)
            nets[name] = (pins, use)
        position = last
    return nets


def read_layout(path):
    print("reading %s" % path)
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError("%s can't be read: %s" % (path, error))
    return read_components(text, path), read_spare_nets(text, path)


def logic_cells(components, sizes):
    """Names and centres of every standard cell but fill, decap and RAM"""
    names, centres = [], []
    for name, (master, x, y, orient) in components.items():
        if NOT_LOGIC.match(master):
            continue
        if master not in sizes:
            raise LayoutError("no size for master %s of %s" % (master, name))
        width, height = sizes[master]
        names.append(name)
        centres.append((x + width / 2, y + height / 2))
    return names, numpy.array(centres)


def nearest_distances(cells, groups, with_index=False):
    points = numpy.asarray(cells, dtype=float)
    groups = numpy.asarray(groups, dtype=float)
    nearest = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    for first in range(0, len(points), 20000):
        block = points[first:first + 20000]
        gaps = numpy.hypot(block[:, None, 0] - groups[None, :, 0], block[:, None, 1] - groups[None, :, 1])
        which[first:first + 20000] = gaps.argmin(axis=1)
        nearest[first:first + 20000] = gaps.min(axis=1)
    return (nearest, which) if with_index else nearest


def judge_spares(components, names, centres, nets, directions):
    """Each group with its spare cells marked used or unused, and whether it counts"""
    pin_net = {}
    for net, (pins, use) in nets.items():
        for pin in pins:
            if pin in pin_net:
                raise LayoutError("pin %s %s is on nets %s and %s" % (pin[0], pin[1], pin_net[pin], net))
            pin_net[pin] = net

    # Sort the spare and tie instances into groups
    members = {}
    for name, centre in zip(names, centres):
        group = GROUP.match(name)
        if group:
            members.setdefault(int(group.group(1)), []).append((name, components[name][0], tuple(centre)))
    groups = {}
    for number, entries in members.items():
        group = groups.setdefault(number, Group(number))
        group.centre = tuple(numpy.mean([centre for name, master, centre in entries], axis=0))
        for name, master, centre in entries:
            if TIE_CELL.match(name):
                if master not in TIE_MASTERS:
                    raise LayoutError("tie cell %s has master %s" % (name, master))
                outputs = [pin for pin, way in directions[master].items() if way == "OUTPUT"]
                group.ties.append((name, master))
                group.tie_nets.update(pin_net[(name, pin)] for pin in outputs if (name, pin) in pin_net)
            elif SPARE_CELL.match(name):
                if master not in KINDS:
                    raise LayoutError("spare cell %s has master %s, not one of %s"
                                      % (name, master, ", ".join(sorted(KINDS))))
                group.cells.append(SpareCell(name, number, master, KINDS[master], centre))
            else:
                raise LayoutError("instance %s (%s) is named as a spare but is neither a spare nor a tie cell"
                                  % (name, master))

    # Mark each spare cell
    for group in groups.values():
        for cell in group.cells:
            for pin, way in sorted(directions[cell.master].items()):
                net = pin_net.get((cell.name, pin))
                cell.pins[pin] = net
                if way == "INPUT":
                    if cell.kind == "flop" and pin == CLOCK_PIN:
                        continue
                    if net is None:
                        cell.reasons.append("%s not connected" % pin)
                    elif net not in group.tie_nets:
                        cell.reasons.append("%s on %s" % (pin, net))
                elif net is not None and len(nets[net][0]) > 1:
                    cell.reasons.append("%s drives %s" % (pin, net))

        # Count the group only with a flop and a two-input gate left
        unused = {cell.kind for cell in group.cells if not cell.used}
        if "flop" not in unused:
            group.problems.append("no unused flop")
        if not unused & TWO_INPUT:
            group.problems.append("no unused nand2 or nor2")
    return groups


def kind_reach(names, centres, groups):
    """Per kind, the unused cells and the farthest logic cell from the nearest of them"""
    reach = {}
    for kind in KIND_ORDER:
        points = [cell.centre for group in groups.values() for cell in group.cells
                  if cell.kind == kind and not cell.used]
        if not points:
            reach[kind] = (0, None, None)
            continue
        nearest = nearest_distances(centres, points)
        farthest = int(nearest.argmax())
        reach[kind] = (len(points), float(nearest[farthest]), names[farthest])
    return reach


def flop_clocks(groups, nets):
    """Flop CLK pins, and those not on a clock net"""
    flops, off_tree = 0, []
    for group in groups.values():
        for cell in group.cells:
            if cell.kind != "flop":
                continue
            flops += 1
            net = cell.pins.get(CLOCK_PIN)
            if net is None or nets[net][1] != "CLOCK":
                off_tree.append((cell.name, net))
    return flops, off_tree


def pin_list(cell):
    return " ".join("%s=%s" % (pin, net or "-") for pin, net in sorted(cell.pins.items()))


def write_table(path, groups):
    with open(path, "w") as table:
        table.write("group,cell,master,x_um,y_um,state,reason\n")
        for number in sorted(groups):
            group = groups[number]
            table.write("%d,,,%.1f,%.1f,%s,%s\n" % (number, group.centre[0], group.centre[1],
                        "counts" if group.counts else "does not count", "; ".join(group.problems)))
            for cell in sorted(group.cells, key=lambda cell: int(SPARE_CELL.match(cell.name).group(2))):
                table.write("%d,%s,%s,%.1f,%.1f,%s,%s\n" % (number, cell.name, cell.master, cell.centre[0],
                            cell.centre[1], "used" if cell.used else "unused", "; ".join(cell.reasons)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--table", help="write the groups and their spare cells to this CSV file")
    args = parser.parse_args()
    started = time.time()

    try:
        # Read the layout and the spare cells' nets
        sizes = cell_sizes()
        directions = pin_directions(cell_lef(), set(KINDS) | TIE_MASTERS)
        components, nets = read_layout(args.def_file)
        names, centres = logic_cells(components, sizes)
        groups = judge_spares(components, names, centres, nets, directions)
        if not groups:
            raise LayoutError("%s has no spare group" % args.def_file)
        if not any(group.cells for group in groups.values()):
            raise LayoutError("%s has tie cells but no spare cell" % args.def_file)
    except LayoutError as error:
        print("spare check: fail, %s" % error)
        return 1

    spares = [cell for group in groups.values() for cell in group.cells]
    print("spare groups: %d, spare cells: %d, logic cells: %d, nets on spare cells: %d"
          % (len(groups), len(spares), len(names), len(nets)))

    # Leave the flops' clocks out, they stay on the clock tree
    flops, off_tree = flop_clocks(groups, nets)
    print("flop CLK pins stay on the clock tree and are not judged: %d of %d on a clock net"
          % (flops - len(off_tree), flops))
    for name, net in off_tree:
        print("note %s CLK is on %s, not a clock net" % (name, net or "no net"))

    # List the used spare cells
    used = [cell for cell in spares if cell.used]
    print("used spare cells: %d of %d" % (len(used), len(spares)))
    for cell in sorted(used, key=lambda cell: (cell.group, cell.name)):
        print("  spare_%d %s %s: %s (%s)"
              % (cell.group, cell.name, cell.master, pin_list(cell), ", ".join(cell.reasons)))

    # Count the groups
    counted = [number for number in sorted(groups) if groups[number].counts]
    print("groups that count: %d of %d" % (len(counted), len(groups)))
    for number in sorted(groups):
        if not groups[number].counts:
            print("  spare_%d does not count: %s" % (number, ", ".join(groups[number].problems)))

    # Measure the farthest cell from an unused cell of each kind
    print("farthest cell from the nearest unused spare of each kind:")
    for kind, (count, distance, name) in kind_reach(names, centres, groups).items():
        if count:
            print("  %-5s %7.1f um  %s, %d unused" % (kind, distance, name, count))
        else:
            print("  %-5s    none unused" % kind)

    if args.table:
        write_table(args.table, groups)
        print("wrote %s" % args.table)

    # Check the reach of the counted groups
    failures = []
    if not counted:
        failures.append("no spare group counts")
    else:
        nearest = nearest_distances(centres, [groups[number].centre for number in counted])
        beyond = numpy.flatnonzero(nearest > REACH_UM)
        farthest = int(nearest.argmax())
        print("farthest cell from a counted group: %.1f um at %s (limit %.0f um), %d cells beyond"
              % (nearest[farthest], names[farthest], REACH_UM, len(beyond)))
        if len(beyond):
            failures.append("%d cells beyond %.0f um of a counted group, the farthest %s at %.1f um"
                            % (len(beyond), REACH_UM, names[farthest], nearest[farthest]))
            numbers = sorted(groups)
            which = nearest_distances(centres[beyond], [groups[number].centre for number in numbers], True)[1]
            for index in sorted(set(which)):
                group = groups[numbers[index]]
                if not group.counts:
                    failures.append("spare_%d is the nearest group of %d of them and does not count: %s"
                                    % (group.number, int((which == index).sum()), ", ".join(group.problems)))

    print("spares: checked in %.1f s" % (time.time() - started))
    for failure in failures:
        print("spare check: fail, %s" % failure)
    if failures:
        return 1
    print("spare check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
