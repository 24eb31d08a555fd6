#!/usr/bin/env python3
"""Compare two LEF abstracts of the STAP block, pin by pin"""

import argparse
import re
import sys


def read_abstract(path):
    """The pins by name, and the rest of the abstract, without the title line"""
    lines = open(path).read().split("\n")
    if lines and lines[0].startswith("# Generated"):
        lines = lines[1:]
    text = "\n".join(lines)
    pins = {}
    for block, name in re.findall(r"(  PIN (\S+)\n.*?\n  END \2\n)", text, re.S):
        if name in pins:
            raise ValueError("%s has pin %s twice" % (path, name))
        pins[name] = block
        text = text.replace(block, "", 1)
    if not pins:
        raise ValueError("%s has no pin" % path)
    return pins, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    try:
        before_pins, before_rest = read_abstract(args.before)
        after_pins, after_rest = read_abstract(args.after)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        print("LEF comparison: fail")
        return 1

    # Compare each pin's shapes and the outline and obstructions
    failures = []
    for name in sorted(set(before_pins) | set(after_pins)):
        if name not in after_pins:
            failures.append("pin %s is missing from %s" % (name, args.after))
        elif name not in before_pins:
            failures.append("pin %s is new in %s" % (name, args.after))
        elif before_pins[name] != after_pins[name]:
            failures.append("pin %s differs" % name)
    if before_rest != after_rest:
        failures.append("the outline, obstructions or properties differ")
    print("%d pins before, %d after" % (len(before_pins), len(after_pins)))
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("LEF comparison: fail")
        return 1
    print("LEF comparison: pass, the same pins, shapes, outline and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
