#!/usr/bin/env python3
"""Splice routed nets into a layout"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


class SpliceError(Exception):
    pass


def net_entries(lines):
    """Each net's lines in the NETS section, and where the section starts and ends"""
    start = next((index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        raise SpliceError("no NETS section")
    end = next((index for index in range(start, len(lines)) if lines[index].startswith("END NETS")), None)
    if end is None:
        raise SpliceError("the NETS section has no end")
    entries = {}
    order = []
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            raise SpliceError("unexpected line %d in NETS: %s" % (index + 1, lines[index].strip()))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError("net %s has no end" % match.group(1))
        entries[match.group(1)] = lines[first:index + 1]
        order.append(match.group(1))
        index += 1
    return start, end, order, entries


def pins_of(entry):
    head = " ".join(entry).split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the patched DEF, whose changed nets have no wiring")
    parser.add_argument("routed", help="a DEF holding the changed nets' new wiring")
    parser.add_argument("nets", help="the changed nets, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    print("splicing %d nets from %s into %s" % (len(names), args.routed, args.layout))
    layout = open(args.layout).read().split("\n")
    routed = open(args.routed).read().split("\n")
    try:
        start, end, order, entries = net_entries(layout)
        routed_entries = net_entries(routed)[3]
        for name in names:
            if name not in entries:
                raise SpliceError("%s is not in the layout" % name)
            if name not in routed_entries:
                raise SpliceError("%s is not in the routed DEF" % name)
            if pins_of(entries[name]) != pins_of(routed_entries[name]):
                raise SpliceError("%s connects other pins in the routed DEF" % name)
            if any("+ ROUTED" in line for line in entries[name]):
                raise SpliceError("%s still has wiring in the layout" % name)
            if not any("+ ROUTED" in line for line in routed_entries[name]):
                raise SpliceError("%s has no wiring in the routed DEF" % name)
            entries[name] = routed_entries[name]
    except SpliceError as error:
        print("FAIL %s" % error)
        return 1

    body = [line for name in order for line in entries[name]]
    with open(args.output, "w") as output:
        output.write("\n".join(layout[:start + 1] + body + layout[end:]))
    print("wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
