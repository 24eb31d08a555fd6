#!/usr/bin/env python3
"""Scan chain simulation of the STAP netlists"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time

CLOCKS = ("core_clk", "fabric_clk")
SCAN_PORTS = 8
BENCH_TOP = "scan_tb"
BENCH_INSTANCE = "dut"


def read_chains(path):
    """Chains of the stitch as (index, clock, [instance names]), names unescaped"""
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or not words[0].isdigit() or words[1] not in CLOCKS:
            raise ValueError("%s line %d is not 'INDEX CLOCK INSTANCE...'" % (path, number))
        index = int(words[0])
        if index != len(chains):
            raise ValueError("%s line %d has chain %d where chain %d belongs" % (path, number, index, len(chains)))
        names = [re.sub(r"\\(.)", r"\1", word) for word in words[2:]]
        chains.append((index, words[1], names))
    if len(chains) != SCAN_PORTS:
        raise ValueError("%s holds %d chains, not one for each of the %d scan ports" % (path, len(chains), SCAN_PORTS))

    seen = {}
    for index, clock, names in chains:
        for position, name in enumerate(names):
            if name in seen:
                raise ValueError("%s is in chain %d and in chain %d" % (name, seen[name], index))
            seen[name] = index
    return chains


def apply_case(chains, path):
    """Edits that make a bad case: 'drop CHAIN POSITION' and 'swap CHAIN
    POSITION POSITION' change the chain order, 'invert-d CHAIN' inverts
    the D input of one flop of that chain in a copy of the netlist, and
    'unknown-d CHAIN' ties it to an unknown value there"""
    chains = [(index, clock, list(names)) for index, clock, names in chains]
    inverted = []
    edits = 0
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            numbers = [int(word) for word in words[1:]]
        except ValueError:
            raise ValueError("%s line %d is not an edit" % (path, number))
        if words[0] == "drop" and len(numbers) == 2:
            chain, position = numbers
            name = chains[chain][2].pop(position)
            print("scan: case drops %s from chain %d at position %d" % (name, chain, position))
        elif words[0] == "swap" and len(numbers) == 3:
            chain, first, second = numbers
            names = chains[chain][2]
            names[first], names[second] = names[second], names[first]
            print("scan: case swaps positions %d and %d of chain %d" % (first, second, chain))
        elif words[0] == "invert-d" and len(numbers) == 1:
            inverted.append(("invert", numbers[0]))
        elif words[0] == "unknown-d" and len(numbers) == 1:
            inverted.append(("unknown", numbers[0]))
        else:
            raise ValueError("%s line %d is not an edit" % (path, number))
        edits += 1
    if edits == 0:
        raise ValueError("%s holds no edit" % path)
    return chains, inverted


# Gates that can be swapped for their complement without moving a pin:
# master, output pin, complement master, its output pin
COMPLEMENTS = {
    "sg13g2_inv_1": ("Y", "sg13g2_buf_1", "X"),
    "sg13g2_buf_1": ("X", "sg13g2_inv_1", "Y"),
    "sg13g2_nand2_1": ("Y", "sg13g2_and2_1", "X"),
    "sg13g2_and2_1": ("X", "sg13g2_nand2_1", "Y"),
    "sg13g2_nor2_1": ("Y", "sg13g2_or2_1", "X"),
    "sg13g2_or2_1": ("X", "sg13g2_nor2_1", "Y"),
    "sg13g2_xor2_1": ("X", "sg13g2_xnor2_1", "Y"),
    "sg13g2_xnor2_1": ("Y", "sg13g2_xor2_1", "X"),
}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def invert_flop_input(text, chain):
    """Swap the gate that drives the D input of the first flop in the chain
    with a clock straight from its port for that gate's complement, so the
    flop captures the inverse of its functional value"""
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3)))
        instances[name] = (master, pins, match)
        if master in COMPLEMENTS:
            drivers[pins.get(COMPLEMENTS[master][0])] = name

    index, clock, names = chain
    for flop in names:
        master, pins, match = instances.get(flop, (None, {}, None))
        if pins.get("CLK") != clock or pins.get("D") not in drivers:
            continue
        gate = drivers[pins["D"]]
        gate_master, gate_pins, gate_match = instances[gate]
        output, complement, complement_output = COMPLEMENTS[gate_master]
        body = re.sub(r"\.%s\(" % output, ".%s(" % complement_output, gate_match.group(3))
        edited = "%s %s (%s);" % (complement, gate_match.group(2), body)
        print("scan: case makes %s a %s, which inverts the D input of %s in chain %d"
              % (gate, complement, flop, index))
        return text[:gate_match.start(1)] + edited + text[gate_match.end():]
    raise ValueError("chain %d has no flop on %s with a gate of %s on its D input"
                     % (index, clock, ", ".join(sorted(COMPLEMENTS))))


def unknown_flop_input(text, chain):
    """Tie the D input of the first flop in the chain with a clock straight
    from its port to an unknown value, as a RAM capture register without
    its bypass would load in test_mode"""
    index, clock, names = chain
    instances = {}
    for match in INSTANCE.finditer(text):
        instances[match.group(2).lstrip("\\")] = match
    for flop in names:
        match = instances.get(flop)
        if match is None:
            continue
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3)))
        if pins.get("CLK") != clock or "D" not in pins:
            continue
        body = re.sub(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".D(1'bx)", match.group(3), count=1)
        print("scan: case ties the D input of %s in chain %d to an unknown value" % (flop, index))
        return text[:match.start(3)] + body + text[match.end(3):]
    raise ValueError("chain %d has no flop on %s with a D input" % (index, clock))


def write_bench_data(chains, folder, patterns, seed):
    """Write the package of chain sizes and the module that reads every
    scan flop's output by name"""
    lengths = [len(names) for index, clock, names in chains]
    offsets = [sum(lengths[:index]) for index in range(len(lengths))]
    total = sum(lengths)

    with open(os.path.join(folder, "scan_chains_pkg.sv"), "w") as out:
        out.write("// Scan chains of the stitch\n\n")
        out.write("package scan_chains_pkg;\n")
        out.write("  localparam int CHAINS = %d;\n" % len(chains))
        out.write("  localparam int MAX_LENGTH = %d;\n" % max(lengths))
        out.write("  localparam int TOTAL = %d;\n" % total)
        out.write("  localparam int PATTERNS = %d;\n" % patterns)
        out.write("  localparam int SEED = %d;\n" % seed)
        for function, values in (("chain_length", lengths), ("chain_offset", offsets)):
            out.write("\n  function automatic int %s(int chain);\n" % function)
            out.write("    case (chain)\n")
            for index, value in enumerate(values):
                out.write("      %d: return %d;\n" % (index, value))
            out.write("      default: return 0;\n")
            out.write("    endcase\n")
            out.write("  endfunction\n")
        out.write("endpackage\n")

    with open(os.path.join(folder, "scan_chain_map.sv"), "w") as out:
        out.write("// Scan flop outputs in chain order\n\n")
        out.write("module scan_chain_map;\n")
        out.write("  wire [%d:0] q;\n\n" % (total - 1))
        for (index, clock, names), offset in zip(chains, offsets):
            out.write("  // chain %d on %s\n" % (index, clock))
            for position, name in enumerate(names):
                out.write("  assign q[%d] = %s.%s.\\%s .Q;\n" % (offset + position, BENCH_TOP, BENCH_INSTANCE, name))
        out.write("endmodule\n")


def run_simulation(command, log_path, timeout, label):
    """Run one simulation, pass its progress lines on and keep its whole log.
    Returns the exit code, or None on a time-out."""
    print("scan: %s netlist, simulating" % label, flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace")
        except OSError as error:
            print("scan: %s netlist, the simulator did not start: %s" % (label, error), flush=True)
            log.write("error: the simulator did not start: %s\n" % error)
            return 127
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print("scan: %s netlist, %s" % (label, line[5:].strip()), flush=True)
        process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    print("scan: %s netlist, simulation ended after %.0f s with exit code %d"
          % (label, time.time() - start, process.returncode), flush=True)
    if timed_out:
        return None
    return process.returncode


def read_log(path):
    """The bench's results in one log: lengths, order faults, errors and the
    unloaded capture streams"""
    result = {"lengths": {}, "order": [], "errors": [], "captures": {}, "done": False}
    for line in open(path, errors="replace"):
        words = line.split()
        if line.startswith("scan: chain ") and "length" in words:
            result["lengths"][int(words[2])] = words[4]
        elif line.startswith("scan: order "):
            result["order"].append((int(words[2]), int(words[3]), int(words[4])))
        elif line.startswith("scan: bench done"):
            result["done"] = True
            result["error_count"] = int(words[3])
        elif line.startswith("capture "):
            if len(words) != 4:
                raise ValueError("%s: unparsed capture line" % path)
            result["captures"][(int(words[1]), int(words[2]))] = words[3]
        elif re.search(r"\berror\b|\bfatal\b", line, re.IGNORECASE):
            result["errors"].append(line.strip())
    return result


def flop_group(name):
    """A flop name without its bit index and register suffix"""
    return re.sub(r"(\[\d+\])?\$_[A-Z_]+_$", "", name)


def judge_log(label, result, chains, patterns, status):
    """Failures of one simulation"""
    failures = []
    if status is None:
        failures.append("%s: the simulation timed out" % label)
    elif status != 0:
        failures.append("%s: the simulator exited with %d" % (label, status))
    if not result["done"]:
        failures.append("%s: the bench did not finish" % label)
    elif result["error_count"] != 0:
        failures.append("%s: the bench counted %d errors" % (label, result["error_count"]))
    for line in result["errors"][:10]:
        failures.append("%s: %s" % (label, line))
    if not result["done"]:
        return failures

    for index, clock, names in chains:
        measured = result["lengths"].get(index)
        if measured is None:
            failures.append("%s: no length reported for chain %d" % (label, index))
        elif measured != str(len(names)):
            failures.append("%s: chain %d measures %s flops, the chain file lists %d"
                            % (label, index, measured, len(names)))
    for chain, position, misses in result["order"][:10]:
        failures.append("%s: %s at chain %d position %d missed %d of the order samples"
                        % (label, chains[chain][2][position], chain, position, misses))
    if len(result["order"]) > 10:
        failures.append("%s: %d more flops out of order" % (label, len(result["order"]) - 10))

    if patterns > 0 and not result["captures"]:
        failures.append("%s: no capture stream came out" % label)
        return failures
    for pattern in range(1, patterns + 1):
        for index, clock, names in chains:
            stream = result["captures"].get((pattern, index))
            if stream is None:
                failures.append("%s: no capture stream of pattern %d chain %d" % (label, pattern, index))
            elif len(stream) != len(names):
                failures.append("%s: capture stream of pattern %d chain %d has %d bits, not %d"
                                % (label, pattern, index, len(stream), len(names)))
    return failures


def compare_captures(results, chains, patterns):
    """Compare the capture streams of the first netlist with each other one"""
    failures = []
    reference_label, reference = results[0]
    for label, result in results[1:]:
        for pattern in range(1, patterns + 1):
            differences = []
            for index, clock, names in chains:
                first = reference["captures"].get((pattern, index), "")
                second = result["captures"].get((pattern, index), "")
                if len(first) != len(names) or len(second) != len(names):
                    differences.append("chain %d incomplete" % index)
                    continue
                for position in range(len(names)):
                    if first[position] != second[position]:
                        differences.append("%s (chain %d position %d) %s in %s, %s in %s"
                                           % (names[position], index, position, first[position],
                                              reference_label, second[position], label))
            if differences:
                print("scan: capture pattern %d of %d differs in %d bits" % (pattern, patterns, len(differences)))
                for difference in differences[:10]:
                    print("scan:   " + difference)
                failures.append("capture pattern %d differs between the %s and %s netlists"
                                % (pattern, reference_label, label))
            else:
                print("scan: capture pattern %d of %d equal" % (pattern, patterns))
    return failures


def report_unknowns(label, result, chains, patterns):
    """Count the unknown captured bits and name the registers that hold
    them. Every captured bit must be known, since the RAM capture registers
    load their bypass in test_mode."""
    groups = {}
    count = 0
    for pattern in range(1, patterns + 1):
        for index, clock, names in chains:
            stream = result["captures"].get((pattern, index), "")
            for position, value in enumerate(stream[:len(names)]):
                if value not in "01":
                    count += 1
                    group = flop_group(names[position])
                    groups[group] = groups.get(group, 0) + 1
    print("scan: %s netlist, %d unknown bits in %d capture patterns" % (label, count, patterns))
    for group in sorted(groups):
        print("scan:   %-60s %5d" % (group, groups[group]))
    if count:
        return ["%s: %d unknown bits in capture, in %d registers" % (label, count, len(groups))]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="scan_chains.txt of the stitch")
    parser.add_argument("--out", required=True, help="build folder of the run")
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=FILE",
                        help="a netlist to simulate; the first is the reference for capture")
    parser.add_argument("--simulator", required=True, help="simulator command for a netlist")
    parser.add_argument("--bench", default="tb/scan_tb.sv")
    parser.add_argument("--models", nargs="+", required=True, help="cell and RAM models")
    parser.add_argument("--case", help="edits of the chain order or netlist that make a bad case")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for each simulation")
    args = parser.parse_args()

    failures = []
    inverted = []
    try:
        chains = read_chains(args.chains)
        if args.case:
            chains, inverted = apply_case(chains, args.case)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL %s" % error)
        print("scan check: fail")
        return 1

    # Write the chain data for the bench
    os.makedirs(args.out, exist_ok=True)
    write_bench_data(chains, args.out, args.patterns, args.seed)
    for index, clock, names in chains:
        print("scan: chain %d on %s, %d flops in the chain file" % (index, clock, len(names)))

    # Simulate each netlist
    netlists = [entry.partition("=")[::2] for entry in args.netlist]

    # Write the netlist of a bad case, edited from the first one
    if inverted:
        label, netlist = netlists[0]
        try:
            text = open(netlist).read()
            for kind, chain in inverted:
                if kind == "invert":
                    text = invert_flop_input(text, chains[chain])
                else:
                    text = unknown_flop_input(text, chains[chain])
        except (OSError, ValueError, IndexError) as error:
            print("FAIL %s" % error)
            print("scan check: fail")
            return 1
        edited = os.path.join(args.out, "%s_edited.v" % label)
        with open(edited, "w") as out:
            out.write(text)
        netlists.append(("%s_edited" % label, edited))

    results = []
    for label, netlist in netlists:
        if not os.path.isfile(netlist):
            failures.append("%s: netlist %s is missing" % (label, netlist))
            continue
        sources = [os.path.join(args.out, "scan_chains_pkg.sv"), os.path.join(args.out, "scan_chain_map.sv"),
                   args.bench, netlist] + args.models
        missing = ["%s: %s is missing" % (label, source) for source in sources if not os.path.isfile(source)]
        if missing:
            failures += missing
            continue
        command = shlex.split(args.simulator) + sources
        log_path = os.path.join(args.out, "%s.log" % label)
        status = run_simulation(command, log_path, args.timeout, label)
        try:
            result = read_log(log_path)
        except ValueError as error:
            failures.append(str(error))
            continue
        failures += judge_log(label, result, chains, args.patterns, status)
        if result["captures"]:
            failures += report_unknowns(label, result, chains, args.patterns)
        results.append((label, result))

    # Compare the capture of each netlist with the first
    if len(results) > 1 and args.patterns > 0:
        failures += compare_captures(results, chains, args.patterns)

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("scan check: fail")
        return 1
    print("scan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
