#!/usr/bin/env python3
"""Scan cases of the ECO netlist: the new flops with an unknown next state"""

import argparse
import re
import sys

HELD_RESET = r"\u_regfile.irq_overrun_rst_n "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the ECO's final netlist")
    parser.add_argument("output")
    parser.add_argument("--unheld", action="store_true",
                        help="join the flops' resets to the core reset alone, as in the first plan")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the multiplexer that holds the reset in test mode, and its input
    # from the core reset
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    source = None
    for master, name, pins in cells:
        if master.startswith("sg13g2_mux2") and re.search(r"\.X\(%s\)" % re.escape(HELD_RESET), pins):
            source = re.search(r"\.A0\(([^()]*?)\)", pins).group(1).strip()
    if source is None:
        print("FAIL no multiplexer drives %s" % HELD_RESET.strip())
        return 1

    # Give the flops an unknown next state. Out of the chains, their state in
    # scan is whatever the logic left, which a tester can't know.
    flops = [name for master, name, pins in cells
             if master.startswith("sg13g2_sdf") and re.search(r"\.RESET_B\(%s\)" % re.escape(HELD_RESET), pins)]
    if len(flops) != 2:
        print("FAIL %d flops on %s, where the ECO has 2" % (len(flops), HELD_RESET.strip()))
        return 1
    for name in flops:
        text, count = re.subn(r"(%s\s*\((?:(?!\);).)*?\.D\()([^()]*?)(\))" % re.escape(name),
                              r"\g<1>1'bx\g<3>", text, count=1, flags=re.S)
        if count != 1:
            print("FAIL no D input found on %s" % name)
            return 1
    note = "the ECO's flops %s take an unknown next state" % " and ".join(name.strip() for name in flops)

    # Join the flops' resets to the core reset directly
    if args.unheld:
        pattern = re.compile(r"\.RESET_B\(%s\)" % re.escape(HELD_RESET))
        text, count = pattern.subn(".RESET_B(%s )" % source, text)
        note += ", reset by %s alone" % source
    with open(args.output, "w") as output:
        output.write("// Case written by scripts/eco_scan_case.py: %s\n" % note)
        output.write(text)
    print("wrote %s: %s" % (args.output, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
