#!/usr/bin/env python3
"""Compare two timing models of the STAP block, arc by arc"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
KIND = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(\w+)\(\w+\)\s*\{')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def read_model(path):
    """Each table's values, keyed by pin, related pin, arc type and table"""
    tables = {}
    pin = related = kind = table = None
    values = None
    for line in open(path):
        match = PIN.match(line)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = RELATED.match(line)
        if match:
            related = match.group(1)
            continue
        match = KIND.match(line)
        if match:
            kind = match.group(1)
            continue
        match = TABLE.match(line)
        if match and pin:
            table = match.group(1)
            continue
        if "values(" in line and pin and table:
            values = []
        if values is not None:
            values += [float(number) for number in NUMBER.findall(line.split("values(")[-1])]
            if ");" in line:
                key = (pin, related, kind, table)
                count = 0
                while key + (count,) in tables:
                    count += 1
                tables[key + (count,)] = values
                values = None
    if not tables:
        raise ValueError("no timing table in %s" % path)
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_model(args.before)
    after = read_model(args.after)
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    largest = []
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            largest.append((float("inf"), key))
            continue
        gap = max((abs(old - new) for old, new in zip(before[key], after[key])), default=0.0)
        largest.append((gap, key))
    largest.sort(reverse=True)
    changed = sum(1 for gap, key in largest if gap > 0)
    print("%d tables before, %d after, %d only before, %d only after, %d with other values"
          % (len(before), len(after), len(missing), len(added), changed))
    for gap, (pin, related, kind, table, count) in largest[:5]:
        if gap > 0:
            print("  %.4f ns or pF at most: %s from %s, %s %s" % (gap, pin, related, kind, table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
