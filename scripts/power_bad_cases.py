#!/usr/bin/env python3
"""Broken copies of a sign-off run for the power breakdown"""

import argparse
import json
import os
import re
import shutil


def copy_run(signoff, folder):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    os.makedirs(os.path.join(folder, "activity"), exist_ok=True)
    for part in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        shutil.copyfile(os.path.join(signoff, part), os.path.join(folder, part))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder to copy")
    parser.add_argument("--out", required=True, help="folder for the cases")
    args = parser.parse_args()

    # Drop the instance with the most power from the table
    folder = os.path.join(args.out, "dropped_row")
    copy_run(args.signoff, folder)
    path = os.path.join(folder, "power", "instances.tsv")
    lines = open(path).read().splitlines(True)
    largest = max(range(1, len(lines)), key=lambda number: float(lines[number].split("\t")[5]))
    print("dropped_row: %s left out of the instance table" % lines[largest].split("\t")[0])
    del lines[largest]
    open(path, "w").write("".join(lines))

    # Remove the clock pin activity of the first register
    folder = os.path.join(args.out, "no_clock_activity")
    copy_run(args.signoff, folder)
    path = os.path.join(folder, "activity", "activity.tcl")
    lines = open(path).read().splitlines(True)
    pattern = re.compile(r'\$_DFF\w*\.CLK\)"')
    number = next(number for number, line in enumerate(lines) if pattern.search(line))
    print("no_clock_activity: removed %s" % lines[number].strip())
    del lines[number]
    open(path, "w").write("".join(lines))

    # Raise the total power figure by one percent
    folder = os.path.join(args.out, "power_figure")
    copy_run(args.signoff, folder)
    path = os.path.join(folder, "report.json")
    report = json.load(open(path))
    report["figures"]["power_mw"] *= 1.01
    json.dump(report, open(path, "w"), indent=1)
    print("power_figure: power_mw set to %.3f mW" % report["figures"]["power_mw"])


if __name__ == "__main__":
    main()
