#!/usr/bin/env python3
"""Sort failing endpoints into classes by unit and path kind.

Reads the CSV files that flow/endpoints.tcl writes (one per mode, corner and
check) and prints, for each file, a table of the classes with the count, the
worst slack, the total negative slack and the clock skew's share: the mean of
the capture register's clock arrival less the launch register's, where both
are known. A negative share means that the skew takes slack away.
Every endpoint must fall into a class; one that does not stops the script.
"""
import argparse
import csv
import re
import sys

# (class, test on startpoint and endpoint), first match wins
CLASSES = [
    ("scan shift into RAM capture registers", lambda s, e: e.endswith("/SCD") and ".rdata[" in e),
    ("scan", lambda s, e: e.endswith("/SCD") or e.endswith("/SCE") or s.startswith("scan_")
     or e.startswith("scan_")),
    ("clock-domain crossings", lambda s, e: "u_ahb_bridge" in s and "u_ahb_bridge" not in e
     or "sync" in e.split("/")[0] and "u_reset" not in e),
    ("RAM read", lambda s, e: "u_macro/A_DOUT" in s or "u_macro/A_BIST_DOUT" in s),
    ("RAM capture registers, bypass", lambda s, e: ".rdata[" in e),
    ("RAM input", lambda s, e: "u_macro/" in e),
    ("sample port", lambda s, e: s.startswith("sample_") or "u_sample_in" in e),
    ("clock gate enables", lambda s, e: e.endswith("/GATE")),
    ("epoch", lambda s, e: s == "epoch" or "u_epoch_in" in s or "u_epoch_in" in e),
    ("engine multiply-accumulate and reciprocal", lambda s, e: "u_weight_engine" in e),
    ("lanes", lambda s, e: any(u in e for u in ("u_bf_lane", "u_bf_align", "u_tap_line", "u_bf_schedule"))),
    ("NCO adders", lambda s, e: "u_carrier_nco" in e or "u_code_nco" in e),
    ("correlator: NCO and code reader into despreader", lambda s, e: "u_correlator" in e),
    ("register file", lambda s, e: "u_regfile" in e or "u_ahb_bridge" in e),
    ("snapshot and weight store", lambda s, e: "u_snapshot" in e or "u_weight_store" in e),
    ("memory BIST", lambda s, e: "u_mbist_ctrl" in e),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.csv:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        classes = {}
        label = None
        for row in rows:
            label = f"{row['mode']} {row['corner']} {row['check']}"
            name = classify(row["startpoint"], row["endpoint"])
            if name is None:
                print(f"unclassified endpoint {row['endpoint']} from {row['startpoint']}", file=sys.stderr)
                status = 1
                continue
            entry = classes.setdefault(name, {"count": 0, "worst": float("inf"), "tns": 0.0, "skews": []})
            slack = float(row["slack"])
            entry["count"] += 1
            entry["worst"] = min(entry["worst"], slack)
            entry["tns"] += min(slack, 0.0)
            if row["launch_clock"] and row["capture_clock"]:
                entry["skews"].append(float(row["capture_clock"]) - float(row["launch_clock"]))
        print(f"{path}: {label or 'no endpoint'}, {len(rows)} endpoints")
        width = max([len(name) for name in classes] + [5])
        print(f"  {'class':<{width}}  count   worst (ns)    TNS (ns)  skew share (ns)")
        for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
            skews = entry["skews"]
            share = f"{sum(skews) / len(skews):+.3f}" if skews else "n/a"
            print(f"  {name:<{width}}  {entry['count']:5d}  {entry['worst']:+10.3f}  {entry['tns']:+10.3f}  {share:>15}")
    return status


if __name__ == "__main__":
    sys.exit(main())
