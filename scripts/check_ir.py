#!/usr/bin/env python3
"""Static IR drop of STAP at 1.25 times the workload"""

import argparse
import json
import sys

# Static drop scales with current, so the workload's drop is scaled to the
# peak that the requirements name
PEAK_SCALE = 1.25
LIMIT_PCT = 2.0


def figure(report, name):
    if name in report.get("figures", {}):
        return report["figures"][name]
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            return check["figures"][name]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    args = parser.parse_args()

    print("reading %s" % args.report)
    report = json.load(open(args.report))
    drop = figure(report, "ir_drop_pct")
    if drop is None:
        print("FAIL the report has no ir_drop_pct figure")
        print("IR check: fail")
        return 1
    peak = PEAK_SCALE * float(drop)
    print("IR drop: %.3f%% at the workload, %.3f%% at %.2f times it (limit %.1f%%)"
          % (float(drop), peak, PEAK_SCALE, LIMIT_PCT))
    if peak > LIMIT_PCT:
        print("IR check: fail")
        return 1
    print("IR check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
