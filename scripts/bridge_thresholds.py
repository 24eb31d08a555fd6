#!/usr/bin/env python3
"""Fabric period at which the locked bench's runs fail"""
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

GRADES = {6.25: "160 MHz", 6.944: "144 MHz"}


class RunError(Exception):
    pass


def simulate(command, folder, wall, test, core, fabric):
    log = os.path.join(folder, f"{test}-{core:g}-{fabric:.3f}.log")
    words = shlex.split(command) + [f"+test={test}", f"+period_ns={core:g}", f"+fabric_period_ns={fabric:.3f}"]
    with open(log, "w") as out:
        try:
            status = subprocess.run(["timeout", str(wall)] + words, stdout=out, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise RunError(f"{log}: {error}")
    text = open(log, errors="replace").read()
    if status == 0 and re.search(r"^BENCH PASS", text, re.M):
        return "pass"
    if status == 0 and re.search(r"^BENCH FAIL", text, re.M):
        return "fail"
    raise RunError(f"{log}: exit {status} without a verdict of the bench")


def grid(low, high, step):
    count = int(round((high - low) / step))
    return [round(low + index * step, 3) for index in range(count + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="simulator command with sources and top, no plusargs")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--tests", default="workload,sweep")
    parser.add_argument("--periods", default="6.25,6.944", help="core_clk periods in ns")
    parser.add_argument("--low", type=float, default=16.0)
    parser.add_argument("--high", type=float, default=26.0)
    parser.add_argument("--coarse", type=float, default=0.5)
    parser.add_argument("--fine", type=float, default=0.05)
    parser.add_argument("--margin", type=float, default=1.0, help="span below the first fail run at the fine step")
    parser.add_argument("--points", default="", help="more fabric periods to run, for example earlier thresholds")
    parser.add_argument("--map", default="", help="LOW,HIGH,STEP: a uniform grid of fabric periods to run and "
                        "report as a pass map, for example around the specified period")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--wall", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--caption", default="make bridge-thresholds")
    arguments = parser.parse_args()

    os.makedirs(arguments.folder, exist_ok=True)
    combinations = [(test, float(core)) for core in arguments.periods.split(",") for test in arguments.tests.split(",")]
    verdicts = {combination: {} for combination in combinations}
    errors = []
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)

    # Run the points not yet known, in parallel
    def run(points):
        jobs = {}
        for combination, fabrics in points.items():
            for fabric in fabrics:
                if fabric not in verdicts[combination]:
                    jobs[pool.submit(simulate, arguments.command, arguments.folder, arguments.wall,
                                     combination[0], combination[1], fabric)] = (combination, fabric)
        print(f"bridge-thresholds: {len(jobs)} runs", file=sys.stderr, flush=True)
        for future in concurrent.futures.as_completed(jobs):
            combination, fabric = jobs[future]
            try:
                verdicts[combination][fabric] = future.result()
            except RunError as error:
                verdicts[combination][fabric] = "error"
                errors.append(str(error))
            print(f"bridge-thresholds: {combination[0]} at {combination[1]:g} ns, fabric {fabric:.3f} ns: "
                  f"{verdicts[combination][fabric]}", file=sys.stderr, flush=True)

    # The threshold is the start of the failing run at the top of the scan.
    # Below it, a run can fail in islands, so the last pass is the highest pass.
    def first_fail(combination):
        failing = None
        for fabric in sorted(verdicts[combination], reverse=True):
            if verdicts[combination][fabric] == "pass":
                break
            failing = fabric
        return failing

    def last_pass(combination):
        passing = [fabric for fabric, verdict in verdicts[combination].items() if verdict == "pass"]
        return max(passing) if passing else None

    # Scan coarsely, widening the range upwards until each combination fails at the top
    extra = [round(float(point), 3) for point in arguments.points.split(",") if point]
    band = []
    if arguments.map:
        try:
            low, high, step = (float(value) for value in arguments.map.split(","))
        except ValueError:
            parser.error(f"--map {arguments.map}: give LOW,HIGH,STEP in ns")
        band = grid(low, high, step)
        extra += band
    run({combination: grid(arguments.low, arguments.high, arguments.coarse) + extra for combination in combinations})
    for attempt in range(4):
        wider = {}
        for combination in combinations:
            highest = max(verdicts[combination])
            if verdicts[combination][highest] == "pass":
                wider[combination] = grid(highest + arguments.coarse, highest + 8 * arguments.coarse, arguments.coarse)
        if not wider:
            break
        run(wider)

    # Refine from a margin below the first fail, then look above the first fail,
    # and refine again wherever a pass turns up there
    for attempt in range(4):
        fine = {}
        for combination in combinations:
            failing = first_fail(combination)
            passing = last_pass(combination)
            if failing is not None and passing is not None:
                fine[combination] = grid(min(passing, failing - arguments.margin), failing, arguments.fine)
        run(fine)
        above = {}
        for combination in combinations:
            failing = first_fail(combination)
            if failing is not None:
                above[combination] = sorted({round(failing + step, 3) for step in
                                             (arguments.fine, 2 * arguments.fine, 0.1, 0.2, 0.3, 0.5, 1.0)})
        before = {combination: first_fail(combination) for combination in combinations}
        run(above)
        if all(first_fail(combination) == before[combination] for combination in combinations):
            break
    pool.shutdown()

    # Name the failing stretches below the last pass
    def islands(combination):
        passing = last_pass(combination)
        stretches = []
        current = []
        for fabric in sorted(verdicts[combination]):
            if passing is not None and fabric > passing:
                break
            if verdicts[combination][fabric] == "pass":
                if current:
                    stretches.append(current)
                current = []
            else:
                current.append(fabric)
        if current:
            stretches.append(current)
        return ", ".join(f"{stretch[0]:.3f}" if len(stretch) == 1 else f"{stretch[0]:.3f} to {stretch[-1]:.3f}"
                         for stretch in stretches) or "none"

    # Report
    with open(os.path.join(arguments.folder, "points.csv"), "w") as points:
        points.write("test,core_ns,fabric_ns,verdict\n")
        for combination in combinations:
            for fabric in sorted(verdicts[combination]):
                points.write(f"{combination[0]},{combination[1]:g},{fabric:.3f},{verdicts[combination][fabric]}\n")
    rows = []
    for combination in combinations:
        failing = first_fail(combination)
        passing = last_pass(combination)
        rows.append([combination[0], GRADES.get(combination[1], f"{combination[1]:g} ns"),
                     "--" if passing is None else f"{passing:.3f}", "--" if failing is None else f"{failing:.3f}",
                     islands(combination), len(verdicts[combination])])
    header = ["Run", "Grade", "Last pass (ns)", "First fail (ns)", "Failing below the last pass (ns)", "Runs"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Generated by ``scripts/bridge_thresholds.py`` from ``{arguments.caption}`` at commit "
          f"{arguments.commit}. Fabric periods in ns, scanned from {arguments.low:g} ns at {arguments.coarse:g} ns "
          f"and refined at {arguments.fine:g} ns over {arguments.margin:g} ns below the first fail.\n")
    print(rule)
    for row in [header] + rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
        if row is header:
            print(rule)
    print(rule)
    if band:
        rows = []
        for combination in combinations:
            failing = [fabric for fabric in band if verdicts[combination][fabric] != "pass"]
            rows.append([combination[0], GRADES.get(combination[1], f"{combination[1]:g} ns"),
                         f"{len(band) - len(failing)} of {len(band)}",
                         ", ".join(f"{fabric:.3f}" for fabric in failing) or "none"])
        header = ["Run", "Grade", "Passes", "Fails at (ns)"]
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(f"\nPass map from {band[0]:.3f} to {band[-1]:.3f} ns at {arguments.map.split(',')[2]} ns.\n")
        print(rule)
        for row in [header] + rows:
            print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
            if row is header:
                print(rule)
        print(rule)
    if errors:
        for error in errors:
            print(f"bridge-thresholds: {error}", file=sys.stderr)
        print(f"bridge-thresholds: {len(errors)} runs ended without a verdict", file=sys.stderr)
        return 1
    if any(first_fail(combination) is None or last_pass(combination) is None for combination in combinations):
        print("bridge-thresholds: a run never failed or never passed in the range", file=sys.stderr)
        return 1
    print("bridge-thresholds: done", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
