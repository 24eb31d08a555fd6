#!/usr/bin/env python3
"""Clock tree figures of the routed STAP layout"""

import argparse
import glob
import re
import sys

CLOCKS = ("core_clk", "fabric_clk")


def clock_path_limit(sdc_files):
    """The clock-path slew limit that the constraints set, if any"""
    limits = []
    for path in sdc_files:
        for line in open(path):
            line = line.split("#")[0]
            if "set_max_transition" in line and "-clock_path" in line:
                limits += [float(value) for value in re.findall(r"\s(\d+\.?\d*)\s", " %s " % line)[:1]]
    return min(limits) if limits else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="clocks_CORNER.txt files of flow/clock_report.tcl")
    parser.add_argument("--sdc", nargs="*", default=glob.glob("constraints/*.sdc"))
    args = parser.parse_args()

    slew_limit = clock_path_limit(args.sdc)
    failures = []
    seen = set()
    for path in args.reports:
        print("reading %s" % path)
        for line in open(path):
            words = line.split()
            if words[:1] == ["CLOCK"]:
                corner, clock, registers = words[1], words[2], int(words[4])
                first, last, skew = float(words[6]), float(words[7]), float(words[9])
                seen.add(clock)
                print("%-10s %-7s %5d registers, insertion %.3f to %.3f ns, skew %.3f ns"
                      % (clock, corner, registers, first, last, skew))
                if registers == 0 or first <= 0.0:
                    failures.append("%s has no tree at %s" % (clock, corner))
            elif words[:1] == ["SLEW"]:
                corner, mode, slew = words[1], words[2], float(words[3])
                print("clock tree %-7s %-5s largest slew %.3f ns" % (corner, mode, slew))
                if slew_limit is not None and slew > slew_limit:
                    failures.append("clock slew %.3f ns in %s at %s is over %.3f" % (slew, mode, corner, slew_limit))
            elif words[:1] == ["UNCLOCKED"]:
                corner, clock, count = words[1], words[2], int(words[3])
                if count:
                    failures.append("%d registers of %s get no clock in any mode at %s" % (count, clock, corner))
            elif words[:1] == ["STOPPED"]:
                corner, mode, stopped = words[1], words[2], int(words[3])
                print("clock tree %-7s %-5s %d pins behind gates the mode holds closed" % (corner, mode, stopped))
            elif words and not words[0].startswith("#"):
                failures.append("unparsed line in %s: %s" % (path, line.strip()))
    for clock in CLOCKS:
        if clock not in seen:
            failures.append("%s is not in the reports" % clock)
    if slew_limit is None:
        print("the constraints set no clock-path slew limit, so slew is only reported")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("clock check: fail")
        return 1
    print("clock check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
