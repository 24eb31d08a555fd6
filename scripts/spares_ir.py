#!/usr/bin/env python3
"""STAP spare groups, IR drop, decap and taps"""

import argparse
import collections
import csv
import json
import os
import re
import sys

from check_decap import LEAST_SHARE, decap_share
from check_floorplan import read_def
from check_ir import LIMIT_PCT, PEAK_SCALE, read_figures
from check_lef import planned_taps
from check_spares import (KINDS, REACH_UM, TIE_MASTERS, LayoutError, cell_lef, cell_sizes, judge_spares,
                          kind_reach, logic_cells, nearest_distances, pin_directions, read_spare_nets)

RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+) V\s*$", re.M)


class InputError(Exception):
    pass


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def supply_pins(path):
    """Each supply pin's shape centres, read from the DEF's PINS section"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        raise InputError("%s has no PINS section" % path)
    taps = {}
    for entry in pins.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name and name.group(1) in RAILS:
            taps[name.group(1)] = [(int(x) / units, int(y) / units)
                                   for x, y in re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)]
    return taps


def spare_section(groups, names, centres):
    """The page's spare groups, with the used cells marked, and the reach of each kind"""
    counted = [group.centre for number, group in sorted(groups.items()) if group.counts]
    farthest = nearest_distances(centres, counted).max() if counted else None
    lines = [
        "Spare groups",
        "------------",
        "",
        "Every group stands in one row, with its inputs tied low, the resets of its",
        "flip-flops tied high and their clocks on ``core_clk``. A spare cell is used",
        "once an input leaves its group's tie nets or its output drives a pin. The",
        "flip-flops' clocks stay on the tree and are not judged. A group counts while",
        "it keeps an unused flip-flop and an unused ``nand2`` or ``nor2``. The place",
        "of a group is the mean of its cells' centres, and its cells are named",
        "without the kit's ``sg13g2_`` prefix.",
        "",
    ]
    if farthest is None:
        lines += ["No group counts, so no cell is within %.0f um of one." % REACH_UM, ""]
    else:
        lines += ["%d of %d groups count. No standard cell is further than %.1f um from"
                  % (len(counted), len(groups), farthest),
                  "its nearest counted group, against a limit of %.0f um." % REACH_UM, ""]
    rows = []
    for number, group in sorted(groups.items()):
        masters = collections.Counter(master for name, master in group.ties)
        masters.update(cell.master for cell in group.cells)
        used = collections.Counter(cell.master for cell in group.cells if cell.used)
        listed = []
        for master, count in sorted(masters.items()):
            entry = "%d %s" % (count, master) if count > 1 else master
            if used[master]:
                entry += " (%d used)" % used[master] if count > 1 else " (used)"
            listed.append(entry.replace("sg13g2_", ""))
        rows.append(["``spare_%d``" % number, "%.1f" % group.centre[0], "%.1f" % group.centre[1],
                     "yes" if group.counts else "no (%s)" % ", ".join(group.problems), ", ".join(listed)])
    lines += table(["Group", "x (um)", "y (um)", "Counts", "Cells"], rows)

    lines += [
        "The distance of each kind is from the farthest standard cell to the",
        "nearest unused cell of that kind.",
        "",
    ]
    rows = []
    kind_masters = {kind: master.replace("sg13g2_", "") for master, kind in KINDS.items()}
    for kind, (count, distance, name) in kind_reach(names, centres, groups).items():
        rows.append([kind_masters[kind], count, "%.1f" % distance if count else "none unused"])
    return lines + table(["Cell", "Unused", "Distance (um)"], rows)


def rail_drops(folder):
    """Each rail's drop from the run's report, checked against its ir folder"""
    report_path = os.path.join(folder, "report.json")
    print("reading %s" % report_path)
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        raise InputError("%s can't be read: %s" % (report_path, error))
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        raise InputError("%s has no ir check" % report_path)
    drops = {}
    for rail in RAILS:
        item = [item for item in items if item.get("name") == "drop/" + rail]
        if len(item) != 1:
            raise InputError("%s has no drop/%s item" % (report_path, rail))
        match = DROP_TEXT.match(item[0].get("text", ""))
        if not match:
            raise InputError("%s: drop/%s reads '%s'" % (report_path, rail, item[0].get("text")))
        pct, limit, millivolts, place, x, y = match.groups()
        drops[rail] = {"pct": float(pct), "limit": float(limit), "mv": float(millivolts),
                       "place": place, "x": float(x), "y": float(y)}

    # Find each rail's worst pin in the ir folder
    log_path = os.path.join(folder, "ir", "VDD.log")
    supply = SUPPLY_LINE.search(open(log_path).read()) if os.path.exists(log_path) else None
    if not supply:
        raise InputError("%s gives no supply voltage" % log_path)
    supply = float(supply.group(1))
    for rail in RAILS:
        path = os.path.join(folder, "ir", rail + ".voltage.csv")
        print("reading %s" % path)
        if not os.path.exists(path):
            raise InputError("%s is missing" % path)
        found = drops[rail]
        place = found["place"].replace("\\", "")
        worst, at_place, rows = None, None, 0
        with open(path) as voltages:
            for row in csv.DictReader(voltages):
                try:
                    drop = supply - float(row["Voltage"]) if rail == "VDD" else float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    raise InputError("%s: unparsed row %d" % (path, rows + 2))
                rows += 1
                worst = drop if worst is None else max(worst, drop)
                if row["Instance"].replace("\\", "") == place:
                    at_place = drop if at_place is None else max(at_place, drop)
        if worst is None:
            raise InputError("%s has no rows" % path)

        # Several pins can share the worst voltage, so the report's place must
        # reach the worst drop rather than be the first pin found there
        if at_place is None or abs(1000 * worst - found["mv"]) > 0.01 or worst - at_place > 1e-6:
            raise InputError("%s: worst drop %.3f mV, the report gives %.2f mV at %s"
                          % (path, 1000 * worst, found["mv"], place))
        found["mv"] = 1000 * worst
        print("%s: %.3f mV (%.3f%%) at %s, %d pins" % (rail, found["mv"], found["pct"], place, rows))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--signoff", required=True, help="folder with the full and mbist_power runs")
    parser.add_argument("--run", required=True, help="the run's name, such as its commit")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # Read the layout
        print("reading %s" % args.def_file)
        units, die, components = read_def(args.def_file)[:3]
        sizes = cell_sizes()
        taps = supply_pins(args.def_file)
        planned = planned_taps(args.settings)
        if not planned:
            raise InputError("%s gives no supply taps" % args.settings)
        for rail in RAILS:
            if len(taps.get(rail, [])) != len(planned):
                raise InputError("%s has %d %s taps, not %d" % (args.def_file, len(taps.get(rail, [])), rail, len(planned)))

        # Mark the used spare cells and measure the reach
        names, centres = logic_cells(components, sizes)
        nets = read_spare_nets(open(args.def_file).read(), args.def_file)
        groups = judge_spares(components, names, centres, nets, pin_directions(cell_lef(), set(KINDS) | TIE_MASTERS))
        if not groups:
            raise InputError("%s has no spare group" % args.def_file)
        spares = spare_section(groups, names, centres)
        print("spare groups: %d, %d count, %d used spare cells"
              % (len(groups), sum(group.counts for group in groups.values()),
                 sum(cell.used for group in groups.values() for cell in group.cells)))

        # Sum the decap
        decap_count, decap_area, cell_area = decap_share(components, sizes)
        if not cell_area:
            raise InputError("%s has no standard cells" % args.def_file)
        share = decap_area / cell_area
        print("decap: %.2f%%" % (100 * share))

        # Read the IR figures of both runs and the own IR check's figures
        workload_folder = os.path.join(args.signoff, "full")
        mbist_folder = os.path.join(args.signoff, "mbist_power")
        workload = rail_drops(workload_folder)
        mbist = rail_drops(mbist_folder)
        figures = read_figures(os.path.join(workload_folder, "report.json"), ["ir_drop_pct", "power_mw"])
        bist_figures = read_figures(os.path.join(mbist_folder, "report.json"), ["ir_drop_pct", "power_mw"])
        if figures is None or bist_figures is None:
            raise InputError("a sign-off report lacks its IR or power figure")
    except (InputError, LayoutError, OSError, ValueError, KeyError) as error:
        print("FAIL %s" % error)
        print("spares and IR: fail")
        return 1

    width, height = die[2] - die[0], die[3] - die[1]
    ratio = float(bist_figures["power_mw"]) / float(figures["power_mw"])
    lines = [
        ".. Generated by scripts/spares_ir.py from the final DEF and the sign-off results; do not edit.",
        ".. Run: %s" % args.run,
        "",
        "Spare cells and supply",
        "======================",
        "",
        "This page lists the spare cells that you can use for a metal fix, the",
        "static IR drop of each rail, the decap and the supply taps of the",
        "{:,.0f} x {:,.0f} um layout.".format(width, height),
        "",
    ]
    lines += spares

    lines += [
        "Static IR drop",
        "--------------",
        "",
        "Each rail is fed only at its %d TopMetal1 pins, as the chip's straps will" % len(planned),
        "feed it. The drop at %.2f times the workload is the workload's drop scaled" % PEAK_SCALE,
        "with the current, and its place is the same. The BIST run draws %.1f mW," % float(bist_figures["power_mw"]),
        "%.2f times the workload's %.1f mW (at most %.2f)." % (ratio, float(figures["power_mw"]), PEAK_SCALE),
        "",
    ]
    rows = []
    for rail in RAILS:
        found = workload[rail]
        place = "``%s`` (%.1f, %.1f)" % (found["place"].replace("\\", ""), found["x"], found["y"])
        rows.append([rail, "workload", "%.2f" % found["mv"], "%.3f" % found["pct"], "%.1f" % found["limit"], place])
        rows.append([rail, "%.2f x workload" % PEAK_SCALE, "%.2f" % (PEAK_SCALE * found["mv"]),
                     "%.3f" % (PEAK_SCALE * found["pct"]), "%.1f" % LIMIT_PCT, place])
        found = mbist[rail]
        place = "``%s`` (%.1f, %.1f)" % (found["place"].replace("\\", ""), found["x"], found["y"])
        rows.append([rail, "memory BIST", "%.2f" % found["mv"], "%.3f" % found["pct"], "%.1f" % LIMIT_PCT, place])
    lines += table(["Rail", "Activity", "Drop (mV)", "Drop (%)", "Limit (%)", "Worst place (um)"], rows)

    lines += [
        "Decap and supply taps",
        "---------------------",
        "",
        "The layout holds {:,} decap cells of {:,.0f} um2, {:.2f}% of the other standard".format(
            decap_count, decap_area, 100 * share),
        "cells' area of {:,.0f} um2 (at least {:.0f}%). The supply pins lie on TopMetal1".format(
            cell_area, 100 * LEAST_SHARE),
        "at the following places, in um from the die's lower left corner.",
        "",
    ]
    rows = []
    for index, (share_x, share_y) in enumerate(planned):
        vdd, vss = taps["VDD"][index], taps["VSS"][index]
        rows.append([index + 1, "%s, %s" % (share_x, share_y), "%.2f, %.2f" % vdd, "%.2f, %.2f" % vss])
    lines += table(["Tap", "x/W, y/H", "VDD (x, y)", "VSS (x, y)"], rows)

    with open(args.out, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    print("wrote %s" % args.out)
    print("spares and IR: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
