#!/usr/bin/env python3
"""Verdict of a netlist simulation log"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="bench prefix, such as reset-x or mbist")
    parser.add_argument("log")
    parser.add_argument("--expect", action="append", default=[], metavar="PATTERN",
                        help="the run is a bad case: it must fail and print a line matching PATTERN")
    parser.add_argument("--require", action="append", default=[], metavar="PATTERN",
                        help="a good run must also print a line matching PATTERN")
    args = parser.parse_args()
    name = args.name

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{name}: cannot read the log: {error}")
        print(f"{name} check: fail")
        return 1

    # Sort the lines into bench output, the verdict and the exit status
    verdicts = []
    exit_codes = []
    others = []
    for line in lines:
        verdict = re.fullmatch(rf"{re.escape(name)} check: (pass|fail)", line)
        exit_code = re.fullmatch(r"simulator exit (\d+)", line)
        if verdict:
            verdicts.append(verdict.group(1))
        elif exit_code:
            exit_codes.append(int(exit_code.group(1)))
        elif not line.startswith(f"{name}: "):
            others.append(line)

    problems = []
    if len(exit_codes) != 1:
        problems.append("no exit status of the simulator in the log")
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} verdict lines from the bench, so the run did not finish")

    # Bad case: a finished run that failed for the expected reasons
    if args.expect:
        missing = [pattern for pattern in args.expect
                   if not any(re.search(pattern, line) for line in lines)]
        if problems:
            for problem in problems:
                print(f"{name}: {problem}")
            print(f"{name}: the bad case proves nothing")
            return 1
        if verdicts[0] == "pass" or exit_codes[0] == 0:
            print(f"{name}: the check passed a bad case (verdict {verdicts[0]}, exit {exit_codes[0]})")
            return 1
        for pattern in missing:
            print(f"{name}: no line matches '{pattern}'")
        if missing:
            print(f"{name}: the check failed, but not for the expected reason")
            return 1
        print(f"{name}: the check failed on the bad case as it must")
        return 0

    # Good case: only bench lines, the required ones among them, a pass and exit 0
    for pattern in args.require:
        if not any(re.search(pattern, line) for line in lines):
            problems.append(f"no line matches '{pattern}'")
    if exit_codes and exit_codes[0] != 0:
        problems.append(f"the simulator exited with {exit_codes[0]}")
    if verdicts and verdicts[0] != "pass":
        problems.append("the bench failed")
    for line in others[:10]:
        problems.append(f"unexpected line: {line}")
    if len(others) > 10:
        problems.append(f"{len(others) - 10} more unexpected lines")
    for problem in problems:
        print(f"{name}: {problem}")
    print(f"{name} check: {'fail' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
