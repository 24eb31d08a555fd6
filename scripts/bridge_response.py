#!/usr/bin/env python3
"""AHB bridge response tables"""
import argparse
import glob
import os
import re
import statistics
import sys

GRADES = {6.25: "160 MHz", 6.944: "144 MHz"}

READ_KINDS = ["register read", "dump read", "weight window read", "code RAM read"]
WRITE_KINDS = ["register write", "CODE_PHASE write", "CARRIER_PHASE write", "IRQ_STATUS or IRQ_ENABLE write",
               "CODE_LENGTH write", "code RAM write", "other write"]
UNTAKEN = "not passed to the core"

# Link register offsets
LINK_NAMES = {0x08: "CODE_LENGTH", 0x10: "CARRIER_PHASE", 0x14: "CODE_PHASE"}
DUMP_OFFSETS = range(0x20, 0x3C, 4)

FIELDS = ["address", "write", "size", "response", "address_edge", "end_edge", "address_ps", "end_ps",
          "request_fabric", "core_start", "request_high", "request_low", "ack_high", "ack_toggle", "ready_high",
          "end_fabric"]


class LogError(Exception):
    pass


def kind_of(address, write):
    if 0x1000 <= address < 0x2000:
        return "code RAM write" if write else "code RAM read"
    if 0x2000 <= address < 0x2200:
        return "other write" if write else "weight window read"
    link = address < 0x400 and (address >> 9 & 1) != (address >> 8 & 1)
    offset = address & 0x7F
    if not write:
        return "dump read" if link and offset in DUMP_OFFSETS else "register read"
    if link and offset in LINK_NAMES:
        return LINK_NAMES[offset] + " write"
    if address in (0x1C, 0x20):
        return "IRQ_STATUS or IRQ_ENABLE write"
    if address < 0x100 or link:
        return "register write"
    return "other write"


def number(text):
    return None if text == "-" else int(text, 0)


def read_probe_log(path):
    run = None
    summary = None
    transfers = []
    strays = []
    with open(path) as log:
        for line_number, line in enumerate(log, 1):
            words = line.split()
            if not words:
                continue
            try:
                fields = dict(word.split("=", 1) for word in words[1:])
            except ValueError:
                raise LogError(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
            if words[0] == "run" and run is None:
                run = {"test": fields["test"], "period": float(fields["period_ns"]),
                       "fabric": float(fields["fabric_period_ns"])}
            elif words[0] == "transfer" and set(fields) == set(FIELDS):
                transfer = {key: number(value) for key, value in fields.items() if key != "response"}
                transfer["response"] = fields["response"]
                transfers.append(transfer)
            elif words[0] == "stray" and "event" in fields:
                strays.append((fields["event"], int(fields["fabric_edge"])))
            elif words[0] == "unfinished":
                pass
            elif words[0] == "summary" and summary is None:
                summary = {key: int(value) for key, value in fields.items()}
            else:
                raise LogError(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
    if run is None or summary is None:
        raise LogError(f"{path}: no run or summary line, so the run did not finish")
    for transfer in transfers:
        chain = [transfer[key] for key in ("request_fabric", "request_high", "ack_high", "ack_toggle", "ready_high")]
        if transfer["response"] == "okay" and transfer["end_edge"] > transfer["address_edge"] + 1 and None in chain:
            raise LogError(f"{path}: transfer at fabric edge {transfer['address_edge']} ended without every event "
                           "of the bridge, so the probe misses a signal")
    if summary["transfers"] != len(transfers):
        raise LogError(f"{path}: {len(transfers)} transfers logged, the summary gives {summary['transfers']}")
    return run, transfers, strays


def read_bench_log(path):
    if not os.path.exists(path):
        raise LogError(f"{path}: missing")
    text = open(path, errors="replace").read()
    if not re.search(r"^simulator exit 0$", text, re.M):
        raise LogError(f"{path}: the simulator did not exit cleanly")
    if re.search(r"^BENCH PASS", text, re.M):
        return "pass"
    if re.search(r"^BENCH FAIL", text, re.M):
        return "fail"
    raise LogError(f"{path}: neither BENCH PASS nor BENCH FAIL, so the run crashed or timed out")


def taken(transfer):
    return transfer["response"] == "okay" and transfer["ack_toggle"] is not None


def cycles(transfer):
    return transfer["end_edge"] - transfer["address_edge"]


def spread(values):
    if not values:
        return "--"
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def grade_name(period):
    return GRADES.get(period, f"{period} ns")


def cycle_table(runs, tests, grades):
    header = ["Kind"]
    for grade in grades:
        header += [f"{grade_name(grade)} transfers", "Min", "Mean", "Max"]
    rows = []
    for kind in READ_KINDS + WRITE_KINDS:
        row = [kind]
        seen = False
        for grade in grades:
            values = [cycles(transfer) for run in runs if run["period"] == grade and run["test"] in tests
                      for transfer in run["transfers"] if taken(transfer) and transfer["kind"] == kind]
            if values:
                seen = True
                row += [len(values), min(values), f"{statistics.mean(values):.3f}", max(values)]
            else:
                row += [0, "--", "--", "--"]
        if seen:
            rows.append(row)
    return table(header, rows)


def edge_table(runs, tests, grade):
    header = ["Kind", "Toggle", "Bridge", "Request", "Ack", "Ack toggle", "Ready", "End"]
    rows = []
    for kind in READ_KINDS + WRITE_KINDS:
        chosen = [transfer for run in runs if run["period"] == grade and run["test"] in tests
                  for transfer in run["transfers"] if taken(transfer) and transfer["kind"] == kind]
        if not chosen:
            continue
        rows.append([kind] + [spread([transfer[key] for transfer in chosen if transfer[key] is not None])
                              for key in ("request_fabric", "request_high", "request_low", "ack_high", "ack_toggle",
                                          "ready_high", "end_fabric")])
    return table(header, rows)


def split_run(run):
    """Fabric cycles of each kind, the master's own two cycles per transfer included, and idle cycles"""
    busy = {}
    counts = {}
    idle = 0
    previous_end = None
    for transfer in run["transfers"]:
        kind = transfer["kind"] if taken(transfer) else UNTAKEN
        own = 2 + cycles(transfer)
        busy[kind] = busy.get(kind, 0) + own
        counts[kind] = counts.get(kind, 0) + 1
        if previous_end is not None:
            idle += transfer["address_edge"] - previous_end - 2
        previous_end = transfer["end_edge"]
    return counts, busy, idle


def stream_part(run):
    """Transfers after the last CTRL write, which enables the block"""
    enables = [index for index, transfer in enumerate(run["transfers"])
               if transfer["address"] == 0x04 and transfer["write"] == 1]
    if not enables:
        raise LogError(f"{run['name']}: no CTRL write, so the stream phase is unknown")
    return dict(run, transfers=run["transfers"][enables[-1] + 1:])


def split_table(runs, tests, grades, part):
    header = ["Run", "Span"]
    kinds = [kind for kind in READ_KINDS + WRITE_KINDS + [UNTAKEN]
             if any(transfer["kind"] == kind or (kind == UNTAKEN and not taken(transfer))
                    for run in runs for transfer in part(run)["transfers"])]
    header += kinds + ["Idle"]
    rows = []
    for grade in grades:
        for test in tests:
            for run in runs:
                if run["period"] != grade or run["test"] != test:
                    continue
                chosen = part(run)
                counts, busy, idle = split_run(chosen)
                span = chosen["transfers"][-1]["end_edge"] - chosen["transfers"][0]["address_edge"] + 2
                row = [f"{test}, {grade_name(grade)}", span]
                for kind in kinds:
                    share = 100.0 * busy.get(kind, 0) / span
                    row.append(f"{counts.get(kind, 0)} / {busy.get(kind, 0)} ({share:.1f}%)" if counts.get(kind)
                               else "--")
                row.append(f"{idle} ({100.0 * idle / span:.1f}%)")
                rows.append(row)
    return table(header, rows)


def estimate_rows(runs, tests, grades, thresholds):
    """Threshold after a change, from the busy time of the firmware after the block is enabled.

    A transfer takes a fixed number of fabric cycles and the core's share in
    between, which ends at the next fabric edge, half a cycle later on average.
    The firmware fails once its busy time for the same work reaches the time
    that it takes at the threshold."""
    rows = []
    for grade in grades:
        for test in tests:
            matching = [run for run in runs if run["period"] == grade and run["test"] == test]
            if not matching:
                continue
            run = stream_part(matching[0])
            fabric = run["fabric"]
            threshold = thresholds.get((test, grade), fabric)
            fixed = {"": 0.0, "a": 0.0, "b": 0.0, "c": 0.0}
            core = {"": 0.0, "a": 0.0, "b": 0.0, "c": 0.0}
            measured = 0
            for transfer in run["transfers"]:
                measured += 2 + cycles(transfer)
                if not taken(transfer):
                    for change in fixed:
                        fixed[change] += 2 + cycles(transfer)
                    continue
                cycles_fixed = 2 + transfer["request_fabric"] + transfer["end_fabric"] - 1 + 0.5
                core_ns = (transfer["ack_toggle"] - 0.5) * grade
                read = transfer["kind"] in READ_KINDS
                for change in fixed:
                    fixed[change] += cycles_fixed - (1 if read and change in ("a", "c") else 0)
                    core[change] += core_ns - (grade if change in ("b", "c") else 0)
            modelled = fixed[""] * fabric + core[""]
            busy = fixed[""] * threshold + core[""]
            row = [f"{test}, {grade_name(grade)}", f"{measured * fabric / 1000:.1f}", f"{modelled / 1000:.1f}",
                   f"{threshold:.3f}"]
            for change in "abc":
                period = (busy - core[change]) / fixed[change]
                row.append(f"{period:.2f} ({period - threshold:+.2f})")
            rows.append(row)
    return table(["Run", "Busy (us)", "Model (us)", "Threshold (ns)", "(a) read -1 fabric", "(b) -1 core",
                  "(c) both"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of NAME.bridge probe logs and NAME.log simulator logs")
    parser.add_argument("--tests", default="workload,sweep", help="runs of the kind and split tables")
    parser.add_argument("--commit", default="unknown", help="commit of the RTL, for the captions")
    parser.add_argument("--command", default="make bridge-response", help="command, for the captions")
    parser.add_argument("--thresholds", help="last passing fabric periods as TEST:CORE_NS:FABRIC_NS,...")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.folder, "*.bridge")))
    if not paths:
        print(f"bridge-response: no probe logs in {arguments.folder}", file=sys.stderr)
        return 1
    runs = []
    try:
        for path in paths:
            name = os.path.basename(path)[:-len(".bridge")]
            print(f"bridge-response: reading {name}", file=sys.stderr)
            run, transfers, strays = read_probe_log(path)
            run["name"] = name
            run["verdict"] = read_bench_log(os.path.join(arguments.folder, name + ".log"))
            first = transfers[0]["address_edge"] if transfers else 0
            run["late_strays"] = [stray for stray in strays if stray[1] > first]
            for transfer in transfers:
                transfer["kind"] = kind_of(transfer["address"], transfer["write"])
            run["transfers"] = transfers
            runs.append(run)
        tests = arguments.tests.split(",")
        missing = [test for test in tests if not any(run["test"] == test for run in runs)]
        if missing:
            raise LogError(f"no log of {', '.join(missing)}")
        grades = sorted({run["period"] for run in runs})
        thresholds = {}
        if arguments.thresholds:
            for item in arguments.thresholds.split(","):
                test, core, fabric = item.split(":")
                thresholds[(test, float(core))] = float(fabric)

        caption = (f"Generated by ``scripts/bridge_response.py`` from ``{arguments.command}`` at commit "
                   f"{arguments.commit}.")
        out = []
        out.append("Runs\n----\n\n" + caption + "\n")
        out.append(table(["Run", "Core (ns)", "Fabric (ns)", "Bench", "Transfers", "Not passed to the core",
                          "Stray events after the first transfer"],
                         [[run["name"], run["period"], run["fabric"], run["verdict"], len(run["transfers"]),
                           sum(1 for transfer in run["transfers"] if not taken(transfer)),
                           len(run["late_strays"])] for run in runs]))
        out.append("\nFabric cycles per transfer\n--------------------------\n\n" + caption
                   + f" Runs {', '.join(tests)}. Cycles from the address phase's last edge to the response's.\n")
        out.append(cycle_table(runs, tests, grades))
        if set(tests) != {run["test"] for run in runs}:
            out.append(f"\nEvery run in {arguments.folder}:\n")
            out.append(cycle_table(runs, sorted({run["test"] for run in runs}), grades))
        for grade in grades:
            out.append(f"\nEdges at {grade_name(grade)}\n" + "-" * len(f"Edges at {grade_name(grade)}") + "\n\n"
                       + caption + f" Runs {', '.join(tests)}. Toggle: fabric edges from the address phase to "
                       "the request toggle. Bridge, Request, Ack, Ack toggle: core edges after the request toggle "
                       "at which reg_request rises and falls, reg_ack rises and ack_toggle changes. Ready, End: "
                       "fabric edges after the acknowledge toggle at which hreadyout rises and the response ends.\n")
            out.append(edge_table(runs, tests, grade))
        out.append("\nFirmware time\n-------------\n\n" + caption + " Each cell gives transfers / fabric cycles, "
                   "each transfer with its address phase and the master's turnaround cycle.\n\nWhole run:\n")
        out.append(split_table(runs, tests, grades, lambda run: run))
        out.append("\nAfter the block is enabled:\n")
        out.append(split_table(runs, tests, grades, stream_part))
        out.append("\nThreshold after a change, estimated from the busy time after the block is enabled, in ns:\n")
        out.append(estimate_rows(runs, tests, grades, thresholds))
        print("\n".join(out))
    except LogError as error:
        print(f"bridge-response: {error}", file=sys.stderr)
        return 1
    print("bridge-response: done", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
