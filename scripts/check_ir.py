#!/usr/bin/env python3
"""Static IR drop of STAP at 1.25 times the workload, and in memory BIST"""

import argparse
import json
import sys

# Static drop scales with current, so the workload's drop is scaled to the
# peak that the requirements name. BIST must stay within that same peak.
PEAK_SCALE = 1.25
LIMIT_PCT = 2.0


def figure(report, name):
    if name in report.get("figures", {}):
        value = report["figures"][name]
        return value.get("value") if isinstance(value, dict) else value
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            value = check["figures"][name]
            return value.get("value") if isinstance(value, dict) else value
    return None


def read_figures(path, names):
    print("reading %s" % path)
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print("FAIL %s can't be read: %s" % (path, error))
        return None
    values = {}
    for name in names:
        values[name] = figure(report, name)
        if values[name] is None:
            print("FAIL %s has no %s figure" % (path, name))
            return None
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--mbist", help="report.json of the power run on the BIST activity")
    args = parser.parse_args()

    failed = False
    workload = read_figures(args.report, ["ir_drop_pct", "power_mw"])
    if workload is None:
        print("IR check: fail")
        return 1
    drop = float(workload["ir_drop_pct"])
    peak = PEAK_SCALE * drop
    print("IR drop: %.3f%% at the workload, %.3f%% at %.2f times it (limit %.1f%%)"
          % (drop, peak, PEAK_SCALE, LIMIT_PCT))
    if peak > LIMIT_PCT:
        failed = True

    # Compare the BIST run with the workload's power and the peak drop
    if args.mbist:
        mbist = read_figures(args.mbist, ["ir_drop_pct", "power_mw"])
        if mbist is None:
            print("IR check: fail")
            return 1
        ratio = float(mbist["power_mw"]) / float(workload["power_mw"])
        print("BIST power: %.2f mW against %.2f mW in the workload, %.2f times (limit %.2f)"
              % (float(mbist["power_mw"]), float(workload["power_mw"]), ratio, PEAK_SCALE))
        print("BIST IR drop: %.3f%% (limit %.1f%%)" % (float(mbist["ir_drop_pct"]), LIMIT_PCT))
        if ratio > PEAK_SCALE or float(mbist["ir_drop_pct"]) > LIMIT_PCT:
            failed = True

    print("IR check: %s" % ("fail" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
