#!/usr/bin/env python3
"""Judge the paths between the clocks in shift.

Reads the logs that flow/shift_order.tcl writes, one per corner and
constraint file, labelled 'committed' (constraints/stap_shift.sdc) or
'one_edge' (tests/cases/shift_one_edge.sdc). The check passes only when
every path between the clocks meets setup and hold at every corner under
the committed constraints, and paths from fabric_clk registers to core_clk
registers miss hold at every corner with both clocks on one edge, the case
that the committed order of the clocks exists to avoid. A log without its four ORDER lines,
or with a line that does not parse, fails.
"""
import argparse
import re
import sys

ORDER = re.compile(r"^ORDER (\w+) (\w+) (\w+) (\w+) (setup|hold) paths (\d+) worst (\S+) misses (\d+) "
                   r"register_paths (\d+) register_worst (\S+) register_misses (\d+)$")
MISS = re.compile(r"^MISS (\w+) (\w+) (setup|hold) (\S+) (\S+) (-?\d+\.\d+)$")
DIRECTIONS = [("core_clk", "fabric_clk"), ("fabric_clk", "core_clk")]
CHECKS = ["setup", "hold"]
LABELS = ["committed", "one_edge"]
CORNERS = ["slow", "fast"]


def read_log(path):
    """ORDER figures by (label, corner, from, to, check) and MISS lines"""
    orders = {}
    misses = []
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if line.startswith("ORDER"):
            match = ORDER.match(line)
            if not match:
                raise ValueError("%s line %d: unparsed ORDER line: %s" % (path, number, line))
            label, corner, start, end, check, paths, worst, missed, registers, register_worst, \
                register_missed = match.groups()
            key = (label, corner, start, end, check)
            if key in orders:
                raise ValueError("%s line %d: a second ORDER line for %s" % (path, number, " ".join(key)))
            orders[key] = (int(paths), worst, int(missed), int(registers), register_worst, int(register_missed))
        elif line.startswith("MISS"):
            match = MISS.match(line)
            if not match:
                raise ValueError("%s line %d: unparsed MISS line: %s" % (path, number, line))
            misses.append(match.groups())
    return orders, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+", help="logs of flow/shift_order.tcl")
    args = parser.parse_args()

    failures = []
    orders = {}
    misses = []
    for path in args.logs:
        try:
            found, missed = read_log(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        orders.update(found)
        misses += missed

    print("%-10s %-6s %-24s %-6s %7s %9s %7s  %9s %9s %9s" % ("case", "corner", "paths", "check", "count", "worst",
                                                          "misses", "registers", "worst", "misses"))
    for label in LABELS:
        for corner in CORNERS:
            for start, end in DIRECTIONS:
                for check in CHECKS:
                    key = (label, corner, start, end, check)
                    if key not in orders:
                        failures.append("no figures for %s at %s, %s to %s %s" % (label, corner, start, end, check))
                        continue
                    paths, worst, missed, registers, register_worst, register_missed = orders[key]
                    print("%-10s %-6s %-24s %-6s %7d %9s %7d  %9d %9s %9d"
                          % (label, corner, "%s to %s" % (start, end), check, paths, worst, missed,
                             registers, register_worst, register_missed))
                    if paths == 0:
                        failures.append("%s at %s: no %s paths from %s to %s" % (label, corner, check, start, end))
                    if label == "committed" and missed:
                        failures.append("%s at %s: %d %s misses from %s to %s, worst %s"
                                        % (label, corner, missed, check, start, end, worst))
                    if label == "one_edge" and (start, end, check) == ("fabric_clk", "core_clk", "hold") \
                            and not register_missed:
                        failures.append("one_edge at %s: no hold miss from a fabric_clk register to a core_clk "
                                        "register, so the case shows no need for the clocks' order" % corner)
    for label, corner, check, start, end, slack in misses[:40]:
        print("miss %-10s %-6s %-6s %8s  %s -> %s" % (label, corner, check, slack, start, end))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("shift order: fail")
        return 1
    print("shift order: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
