#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

CLOCK_PORTS = ("core_clk", "fabric_clk")
SIGNOFF_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                   "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.001
TOP_FREE_BANKS = 40
GROUPS = ("Clock buffers and inverters", "Clock gates", "Registers, free-running", "Registers, gated",
          "Combinational logic", "RAM macros", "Spare registers", "Spare logic", "Fill, decap and antenna cells")

CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CELL_INPUTS = {"A", "B", "C", "D", "A0", "A1", "A2", "B1", "B2", "C1", "A_N", "B_N", "C_N", "D_N",
               "S", "CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "TE", "TE_B"}
MACRO_OUTPUTS = {"A_DOUT"}
MACRO_CLOCKS = ("A_CLK", "A_BIST_CLK")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])"
                   r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([().,{}:])|(\S)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
BIT_INDEX = re.compile(r"\[\d+\]$")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# Reading the sign-off outputs

def read_figures(path):
    if not os.path.isfile(path):
        fail("missing report %s" % path)
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError) as error:
        fail("cannot read the figures of %s (%s)" % (path, error))
    values = {}
    for name in SIGNOFF_FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail("figure %s is missing from %s" % (name, path))
        values[name] = float(value)
    return values


def read_instance_power(path):
    if not os.path.isfile(path):
        fail("missing instance power table %s" % path)
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail("%s line 1: unexpected header %s" % (path, "\t".join(header)))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER):
                fail("%s line %d: unparsed line" % (path, number))
            try:
                internal, switching, leakage, total = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s line %d: unparsed number" % (path, number))
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail("%s line %d: power is not a finite number" % (path, number))
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                fail("%s line %d: total is not the sum of its parts" % (path, number))
            if fields[0] in power:
                fail("%s line %d: instance %s is listed twice" % (path, number, fields[0]))
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail("%s lists no instances" % path)
    return power


def read_activity(path):
    if not os.path.isfile(path):
        fail("missing activity file %s" % path)
    activity = {}
    lines = open(path).read().split("\n")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue

        # Accept the closing loop that applies the values only as one balanced block at the end
        if line.startswith("foreach "):
            trailer = "\n".join(lines[number - 1:])
            if trailer.count("{") != trailer.count("}") or 'set "::so::activity(' in trailer:
                fail("%s line %d: unparsed line" % (path, number))
            print("%s: lines %d to %d are the loop that applies the values" % (path, number, len(lines)))
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail("%s line %d: unparsed line" % (path, number))
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail("%s line %d: unparsed number" % (path, number))
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        fail("%s holds no activity" % path)
    return activity


# Reading the netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)


def parse_expression(tokens, position, where):
    kind, text = tokens[position]
    if text == "{":
        nets = []
        position += 1
        while True:
            part, position = parse_expression(tokens, position, where)
            nets += part
            kind, text = tokens[position]
            position += 1
            if text == "}":
                return nets, position
            if text != ",":
                fail("%s: unparsed concatenation" % where)
    if kind == "number":
        return [None], position + 1
    if kind != "name":
        fail("%s: unparsed connection" % where)
    position += 1
    if tokens[position][0] == "index":
        text += tokens[position][1]
        position += 1
    return [text], position


def parse_instance(tokens, netlist, where):
    if len(tokens) < 4 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2][1] != "(":
        fail("%s: unparsed statement" % where)
    cell, name = tokens[0][1], tokens[1][1]
    if name in netlist.cells:
        fail("%s: instance %s is declared twice" % (where, name))
    connections = {}
    position = 3
    while tokens[position][1] != ")":
        if tokens[position][1] != "." or tokens[position + 1][0] != "name" or tokens[position + 2][1] != "(":
            fail("%s: unparsed pin of %s" % (where, name))
        pin = tokens[position + 1][1]
        position += 3
        nets = []
        if tokens[position][1] != ")":
            nets, position = parse_expression(tokens, position, where)
        if tokens[position][1] != ")":
            fail("%s: unparsed pin %s of %s" % (where, pin, name))
        position += 1
        if len(nets) == 1:
            connections[pin] = nets[0]
        else:
            for offset, net in enumerate(nets):
                connections["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
        if tokens[position][1] == ",":
            position += 1
    if position != len(tokens) - 2:
        fail("%s: unparsed text after instance %s" % (where, name))
    netlist.cells[name] = cell
    netlist.pins[name] = connections


def read_netlist(path):
    if not os.path.isfile(path):
        fail("missing netlist %s" % path)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    modules = 0
    line = 1
    for statement in text.split(";"):
        leading = len(statement) - len(statement.lstrip())
        where = "%s line %d" % (path, line + statement[:leading].count("\n"))
        line += statement.count("\n")
        tokens = []
        for match in TOKEN.finditer(statement):
            escaped, plain, index, number, punctuation, other = match.groups()
            if other:
                fail("%s: unparsed character %s" % (where, other))
            if escaped or plain:
                tokens.append(("name", escaped or plain))
            elif index:
                tokens.append(("index", re.sub(r"\s", "", index)))
            elif number:
                tokens.append(("number", number))
            else:
                tokens.append(("punctuation", punctuation))
        if not tokens:
            continue
        if tokens[0][1] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        keyword = tokens[0][1]
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail("%s: more than one module, the netlist must be flat" % where)
        elif keyword in ("input", "output", "inout", "wire"):
            width = None
            names = tokens[1:]
            if names and names[0][0] == "index":
                bounds = [int(value) for value in re.findall(r"\d+", names[0][1])]
                if len(bounds) != 2:
                    fail("%s: unparsed range" % where)
                width = bounds
                names = names[1:]
            for kind, name in names:
                if kind == "punctuation" and name == ",":
                    continue
                if kind != "name":
                    fail("%s: unparsed declaration" % where)
                if keyword != "wire":
                    if width is None:
                        netlist.ports[name] = keyword
                    else:
                        for bit in range(min(width), max(width) + 1):
                            netlist.ports["%s[%d]" % (name, bit)] = keyword
        else:
            parse_instance(tokens + [("punctuation", ";")], netlist, where)
    if modules != 1:
        fail("%s holds no module" % path)
    connect(netlist)
    return netlist


def pin_direction(cell, pin):
    base = pin.split("[")[0]
    if cell.startswith("RM_IHPSG13_"):
        return "output" if base in MACRO_OUTPUTS else "input"
    if base in CELL_OUTPUTS:
        return "output"
    if base in CELL_INPUTS:
        return "input"
    fail("pin %s of cell %s has no known direction" % (pin, cell))


def connect(netlist):
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = (None, port)
        else:
            netlist.loads[port].append((None, port))
    for name, connections in netlist.pins.items():
        cell = netlist.cells[name]
        for pin, net in connections.items():
            if net is None:
                continue
            if pin_direction(cell, pin) == "output":
                if net in netlist.driver:
                    fail("net %s has two drivers (%s and %s)" % (net, netlist.driver[net][0], name))
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))


# Classifying cells

def cell_kind(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if not cell.startswith("sg13g2_"):
        fail("cell %s is not in the kit" % cell)
    base = cell[len("sg13g2_"):]
    if base.startswith(("fill", "decap", "antenna")):
        return "physical"
    if base.startswith(("slgcp", "lgcp")):
        return "gate"
    if re.match(r"s?df|dl[hl]", base):
        return "register"
    return "logic"


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    return None


def classify(netlist):
    spares = {name for name in netlist.cells if name.startswith("spare_")}
    outputs = {name: [net for pin, net in netlist.pins[name].items()
                      if net is not None and pin_direction(netlist.cells[name], pin) == "output"]
               for name in spares}

    # Find the spare cells in use, through chains of spares, but leave the spare ties as spares
    used = set()
    changed = True
    while changed:
        changed = False
        for name in spares - used:
            if netlist.cells[name].startswith("sg13g2_tie"):
                continue
            loads = [load for net in outputs[name] for load, pin in netlist.loads.get(net, [])]
            if any(load is None or load not in spares or load in used for load in loads):
                used.add(name)
                changed = True

    kinds = {}
    units = {}
    for name, cell in netlist.cells.items():
        kind = cell_kind(cell)
        if name in spares and name not in used:
            kind = "spare register" if kind == "register" else "spare logic"
        elif name in spares and kind == "register":
            units[name] = unit_of(outputs[name][0])
        kinds[name] = kind
        if kind in ("register", "gate", "macro") and name not in units:
            units[name] = unit_of(name)
    for name, unit in units.items():
        if unit is None:
            fail("%s %s has no unit in its name" % (kinds[name], name))
    return kinds, units


def register_name(name, netlist):
    if name.startswith("spare_"):
        return netlist.pins[name]["Q"]
    return name


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


# Tracing the clock network

class ClockTree:
    def __init__(self):
        self.clock = {}
        self.gates_above = {}
        self.tree_cells = {}
        self.sinks = {}
        self.stray = []


def trace_clocks(netlist, kinds, units):
    tree = ClockTree()
    children = collections.defaultdict(list)
    for port in CLOCK_PORTS:
        if port not in netlist.ports:
            fail("the netlist has no clock port %s" % port)
        stack = [(port, None, ())]
        while stack:
            net, parent, gates = stack.pop()
            for name, pin in netlist.loads.get(net, []):
                if name is None:
                    tree.stray.append((port, "output port " + pin))
                    continue
                kind, cell = kinds[name], netlist.cells[name]
                flop = kind in ("register", "spare register")
                if flop and pin == "CLK" or kind == "macro" and pin in MACRO_CLOCKS:
                    tree.clock[name] = port
                    tree.gates_above[name] = gates
                    children[parent].append(name)
                elif kind == "gate" and pin == "CLK" or kind == "logic" and is_buffer(cell) and pin == "A":
                    if name in tree.tree_cells:
                        fail("clock cell %s is reached twice" % name)
                    tree.tree_cells[name] = (port, "gate" if kind == "gate" else "buffer")
                    children[parent].append(name)
                    below = gates + (name,) if kind == "gate" else gates
                    output = "GCLK" if kind == "gate" else ("X" if "X" in netlist.pins[name] else "Y")
                    if output in netlist.pins[name] and netlist.pins[name][output] is not None:
                        stack.append((netlist.pins[name][output], name, below))
                else:
                    tree.stray.append((port, "%s pin %s" % (name, pin)))

    # Count the registers and macros below every clock cell by unit
    def count(name):
        total = collections.Counter()
        for child in children.get(name, []):
            if child in tree.tree_cells:
                total += count(child)
            else:
                total[units.get(child, "spare cells")] += 1
        tree.sinks[name] = total
        return total

    sys.setrecursionlimit(10000)
    for root in children.get(None, []):
        if root in tree.tree_cells:
            count(root)
    return tree


# Attributing unnamed logic

def attribute_logic(netlist, kinds, units, tree):
    anchors = set(units)
    outputs = {}
    inputs = {}
    for name, connections in netlist.pins.items():
        cell = netlist.cells[name]
        outputs[name] = [net for pin, net in connections.items()
                         if net is not None and pin_direction(cell, pin) == "output"]
        inputs[name] = [net for pin, net in connections.items()
                        if net is not None and pin_direction(cell, pin) == "input"]

    def passes(name):
        return name is not None and kinds[name] == "logic" and name not in tree.tree_cells

    def anchor_unit(found):
        votes = collections.Counter(units[name] for name in found)
        best = max(votes.values())
        return sorted(unit for unit, count in votes.items() if count == best)[0]

    def search(start, step):
        seen = {start}
        frontier = [start]
        while frontier:
            found = set()
            following = []
            for name in frontier:
                for other in step(name):
                    if other in anchors:
                        found.add(other)
                    elif passes(other) and other not in seen:
                        seen.add(other)
                        following.append(other)
            if found:
                return anchor_unit(found)
            frontier = following
        return None

    def forward(name):
        for net in outputs[name]:
            for load, pin in netlist.loads.get(net, []):
                yield load

    def backward(name):
        for net in inputs[name]:
            driver = netlist.driver.get(net)
            if driver is not None:
                yield driver[0]

    attributed = {}
    directions = collections.Counter()
    for name, kind in kinds.items():
        if kind != "logic" or name in tree.tree_cells or unit_of(name) is not None:
            continue
        unit = search(name, forward)
        if unit is not None:
            directions["forward"] += 1
        else:
            unit = search(name, backward)
            directions["backward" if unit is not None else "none"] += 1
        attributed[name] = unit
    return attributed, directions


# Building the breakdown

def milliwatts(watts):
    return watts * 1e3


def breakdown(args):
    figures = read_figures(os.path.join(args.signoff, "report.json"))
    power = read_instance_power(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    print("read %d instances and %d activity entries from %s" % (len(power), len(activity), args.signoff))
    netlist = read_netlist(args.netlist)
    print("read %d instances and %d ports from %s" % (len(netlist.cells), len(netlist.ports), args.netlist))

    # Match the netlist against the power table
    kinds, units = classify(netlist)
    for name, cell in netlist.cells.items():
        if name not in power:
            fail("instance %s of the netlist has no power" % name)
        if power[name][0] != cell:
            fail("instance %s is %s in the netlist but %s in the power table" % (name, cell, power[name][0]))
    for name, row in power.items():
        if name not in netlist.cells:
            if cell_kind(row[0]) != "physical":
                fail("instance %s of the power table is not in the netlist" % name)
            kinds[name] = "physical"

    # Check the sum against sign-off
    total = milliwatts(sum(row[4] for row in power.values()))
    error = abs(total - figures["power_mw"]) / figures["power_mw"]
    print("instances sum to %.3f mW, sign-off power_mw is %.3f mW (%.4f%% apart)"
          % (total, figures["power_mw"], 100 * error))
    if error > SUM_TOLERANCE:
        fail("the instances sum to %.3f mW, not sign-off's power_mw of %.3f mW (%.3f%% apart, %.1f%% allowed)"
             % (total, figures["power_mw"], 100 * error, 100 * SUM_TOLERANCE))

    # Trace the clocks
    for port in CLOCK_PORTS:
        if port not in activity:
            fail("clock port %s has no activity" % port)
    tree = trace_clocks(netlist, kinds, units)
    for port, what in tree.stray[:5]:
        print("note: %s also reaches %s, which is not a clock pin" % (port, what))
    if len(tree.stray) > 5:
        print("note: %d more loads of the clock nets are not clock pins" % (len(tree.stray) - 5))
    registers = sorted(name for name, kind in kinds.items() if kind == "register")
    for name in registers:
        if name not in tree.clock:
            fail("register %s is not reached from a clock port" % name)
        for pin in ("CLK", "Q"):
            if "%s.%s" % (name, pin) not in activity:
                fail("register %s has no activity on its %s pin" % (name, pin))
    for name, kind in kinds.items():
        if kind == "gate" and name not in tree.tree_cells:
            fail("clock gate %s is not reached from a clock port" % name)
    print("clock network: %d buffers and inverters, %d clock gates, %d registers and macros"
          % (sum(1 for port, role in tree.tree_cells.values() if role == "buffer"),
             sum(1 for port, role in tree.tree_cells.values() if role == "gate"), len(tree.clock)))

    # Attribute the unnamed logic
    logic_units, directions = attribute_logic(netlist, kinds, units, tree)
    print("unnamed logic: %d by its loads, %d by its drivers, %d not attributed"
          % (directions["forward"], directions["backward"], directions["none"]))

    # Sum the groups
    groups = collections.OrderedDict((group, [0, 0.0, 0.0, 0.0, 0.0]) for group in GROUPS)
    unit_rows = collections.defaultdict(collections.Counter)
    unit_rows["not attributed"]
    for name, row in power.items():
        kind = kinds[name]
        if name in tree.tree_cells:
            group = "Clock gates" if tree.tree_cells[name][1] == "gate" else "Clock buffers and inverters"
        elif kind == "register":
            group = "Registers, gated" if tree.gates_above[name] else "Registers, free-running"
        else:
            group = {"macro": "RAM macros", "logic": "Combinational logic", "spare register": "Spare registers",
                     "spare logic": "Spare logic", "physical": "Fill, decap and antenna cells"}[kind]
        entry = groups[group]
        entry[0] += 1
        for column in range(4):
            entry[column + 1] += milliwatts(row[column + 1])

        # Attribute the same power to a unit
        watts = milliwatts(row[4])
        if name in tree.tree_cells:
            sinks = tree.sinks.get(name) or collections.Counter({"not attributed": 1})
            count = sum(sinks.values())
            for unit, share in sinks.items():
                unit_rows[unit]["clock"] += watts * share / count
        elif kind == "register":
            unit_rows[units[name]]["registers"] += 1
            unit_rows[units[name]]["register_power"] += watts
        elif kind == "macro":
            unit_rows[units[name]]["macros"] += watts
        elif kind == "physical":
            unit_rows["fill, decap and antenna cells"]["logic"] += watts
        elif kind == "spare register":
            unit_rows["spare cells"]["register_power"] += watts
        elif kind == "spare logic":
            unit_rows["spare cells"]["logic"] += watts
        else:
            unit_rows[unit_of(name) or logic_units.get(name) or "not attributed"]["logic"] += watts

    # Group the registers into banks
    banks = collections.OrderedDict()
    for name in registers:
        bank = BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", register_name(name, netlist)))
        entry = banks.setdefault(bank, {"unit": units[name], "clocks": set(), "registers": 0, "power": 0.0,
                                        "gates": set(), "free": 0, "gated_rate": 0.0, "q_rate": 0.0})
        entry["clocks"].add(tree.clock[name])
        entry["registers"] += 1
        entry["power"] += milliwatts(power[name][4])
        if tree.gates_above[name]:
            entry["gates"].update(tree.gates_above[name])
            entry["gated_rate"] = max(entry["gated_rate"], activity[name + ".CLK"][0])
        else:
            entry["free"] += 1
        entry["q_rate"] = max(entry["q_rate"], activity[name + ".Q"][0])
    for bank, entry in banks.items():
        if len(entry["clocks"]) != 1:
            fail("bank %s is clocked by %s" % (bank, " and ".join(sorted(entry["clocks"]))))
        entry["clock"] = entry["clocks"].pop()
        transitions = activity[entry["clock"]][0]
        if entry["free"] and entry["gates"]:
            entry["state"] = "partly gated"
        else:
            entry["state"] = "gated" if entry["gates"] else "free"

        # Read a gated bank's load share from its clock pin, because its enable is the gate's
        if entry["gates"]:
            entry["load_share"] = entry["gated_rate"] / transitions
            entry["basis"] = "gated clock"
        else:
            entry["load_share"] = entry["q_rate"] / (transitions / 2)
            entry["basis"] = "Q toggles, lower bound"

    # Count the registers behind gates
    gated = [name for name in registers if tree.gates_above[name]]
    gates_over_registers = {gate for name in gated for gate in tree.gates_above[name]}
    macros = [name for name, kind in kinds.items() if kind == "macro"]
    counts = {"registers": len(registers), "gated_registers": len(gated),
              "free_registers": len(registers) - len(gated), "gates_over_registers": len(gates_over_registers),
              "gates": sum(1 for port, role in tree.tree_cells.values() if role == "gate"),
              "macros": len(macros), "gated_macros": sum(1 for name in macros if tree.gates_above.get(name)),
              "reused_spares": sorted(name for name in netlist.cells
                                      if name.startswith("spare_") and not kinds[name].startswith("spare")),
              "spare_registers": groups["Spare registers"][0], "directions": directions}
    for port in CLOCK_PORTS:
        counts["gated_" + port] = sum(1 for name in gated if tree.clock[name] == port)
        counts["registers_" + port] = sum(1 for name in registers if tree.clock[name] == port)
    print("registers: %d behind %d clock gates, %d free-running (%d gates in all)"
          % (len(gated), len(gates_over_registers), counts["free_registers"], counts["gates"]))
    return figures, total, groups, unit_rows, banks, counts


# Writing the tables

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def comparison(figures, groups):
    def rows(*names):
        return sum(groups[name][4] for name in names)

    pairs = [
        ("clock_power_mw", "Clock buffers, inverters and gates", rows("Clock buffers and inverters", "Clock gates")),
        ("sequential_power_mw", "Registers and spare registers",
         rows("Registers, free-running", "Registers, gated", "Spare registers")),
        ("combinational_power_mw", "Combinational, spare logic, fill, decap and antenna",
         rows("Combinational logic", "Spare logic", "Fill, decap and antenna cells")),
        ("macro_power_mw", "RAM macros", rows("RAM macros")),
        ("leakage_power_mw", "Leakage column of every row", sum(entry[3] for entry in groups.values())),
    ]
    return [(figure, figures[figure], label, mine) for figure, label, mine in pairs]


def differences(figures, groups, counts):
    pairs = comparison(figures, groups)
    worst = max(abs(mine - theirs) for figure, theirs, label, mine in pairs)
    text = ("Each sign-off group includes its cells' leakage. The rows of this breakdown add up to sign-off's "
            "groups as the table shows, within %.4f mW, and differ from them in three places. Sign-off's ``clock_power_mw`` holds the "
            "%d clock gates (%.3f mW) with the %d buffers and inverters (%.3f mW). Its "
            "``sequential_power_mw`` of %.3f mW holds the %d unused spare registers (%.3f mW), which sit "
            "on the free clock, so the design's own registers draw %.3f mW, %.3f mW less than that "
            "figure. Its ``combinational_power_mw`` holds the unused spare logic and the fill, decap and "
            "antenna cells (%.3f mW together).\n"
            % (worst, groups["Clock gates"][0], groups["Clock gates"][4], groups["Clock buffers and inverters"][0],
               groups["Clock buffers and inverters"][4], figures["sequential_power_mw"],
               groups["Spare registers"][0], groups["Spare registers"][4],
               groups["Registers, free-running"][4] + groups["Registers, gated"][4],
               figures["sequential_power_mw"] - groups["Registers, free-running"][4] - groups["Registers, gated"][4],
               groups["Spare logic"][4] + groups["Fill, decap and antenna cells"][4]))
    if counts["reused_spares"]:
        text += ("\nThe %d spare cells that the ECO put to use (%s) are counted as registers and logic of "
                 "the units they serve, and a reused spare register is named after the net it drives.\n"
                 % (len(counts["reused_spares"]), ", ".join(counts["reused_spares"])))
    return text


def write_outputs(args, figures, total, groups, unit_rows, banks, counts):
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            out.write("# Generated by scripts/power_breakdown.py for %s\n" % args.label)
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["bank", "unit", "clock", "registers", "power_mw", "gating", "gates",
                             "load_share", "load_share_basis"])
            for bank, entry in sorted(banks.items(), key=lambda item: -item[1]["power"]):
                writer.writerow([bank, entry["unit"], entry["clock"], entry["registers"], "%.4f" % entry["power"],
                                 entry["state"], " ".join(sorted(entry["gates"])) or "none",
                                 "%.4f" % entry["load_share"], entry["basis"]])
        print("wrote %s" % args.csv)
    if not args.rst:
        return

    text = []
    text.append(".. Generated by scripts/power_breakdown.py for %s\n\n" % args.label)

    # Group table
    rows = [[group, entry[0], "%.3f" % entry[1], "%.3f" % entry[2], "%.3f" % entry[3], "%.3f" % entry[4]]
            for group, entry in groups.items()]
    rows.append(["Sum", sum(entry[0] for entry in groups.values()),
                 "%.3f" % sum(entry[1] for entry in groups.values()),
                 "%.3f" % sum(entry[2] for entry in groups.values()),
                 "%.3f" % sum(entry[3] for entry in groups.values()), "%.3f" % total])
    text.append("Power by group, in mW (%s).\n\n" % args.label)
    text.append(table(["Group", "Instances", "Internal", "Switching", "Leakage", "Total"], rows))
    text.append("\nThe instances sum to %.3f mW against sign-off's ``power_mw`` of %.3f mW.\n\n"
                % (total, figures["power_mw"]))

    # Comparison with sign-off
    rows = [["``%s``" % figure, "%.3f" % theirs, label, "%.3f" % mine, "%+.4f" % (mine - theirs)]
            for figure, theirs, label, mine in comparison(figures, groups)]
    text.append("Sign-off's groups beside the rows above, in mW (%s).\n\n" % args.label)
    text.append(table(["Sign-off figure", "Sign-off", "Rows of this breakdown", "Breakdown", "Difference"], rows))
    text.append("\n" + differences(figures, groups, counts) + "\n")

    # Unit table
    order = sorted(unit_rows, key=lambda unit: (unit in ("not attributed", "spare cells",
                                                         "fill, decap and antenna cells"), unit))
    rows = []
    for unit in order:
        entry = unit_rows[unit]
        unit_total = entry["clock"] + entry["register_power"] + entry["logic"] + entry["macros"]
        rows.append([unit, entry["registers"], "%.3f" % entry["clock"], "%.3f" % entry["register_power"],
                     "%.3f" % entry["logic"], "%.3f" % entry["macros"], "%.3f" % unit_total])
    rows.append(["Sum", sum(unit_rows[unit]["registers"] for unit in order),
                 "%.3f" % sum(unit_rows[unit]["clock"] for unit in order),
                 "%.3f" % sum(unit_rows[unit]["register_power"] for unit in order),
                 "%.3f" % sum(unit_rows[unit]["logic"] for unit in order),
                 "%.3f" % sum(unit_rows[unit]["macros"] for unit in order),
                 "%.3f" % sum(sum(unit_rows[unit].values()) - unit_rows[unit]["registers"] for unit in order)])
    text.append("Power by unit, in mW (%s).\n\n" % args.label)
    text.append(table(["Unit", "Registers", "Clock network", "Registers' power", "Combinational",
                       "Macros", "Total"], rows))
    directions = counts["directions"]
    text.append("\nA clock buffer or gate is split among the units of the registers and macros below it by "
                "their count. Unnamed logic goes to the unit that holds most of the registers, gates and "
                "macros it reaches first through logic (%d cells), or, where it reaches none, most of those "
                "that first drive it (%d cells). %d cells reach neither and stand in the row not attributed. "
                "The spare cells row holds the %d unused spare registers in its registers' power, without "
                "counting them as registers.\n\n"
                % (directions["forward"], directions["backward"], directions["none"], counts["spare_registers"]))

    # Free-running banks
    free = sorted((item for item in banks.items() if item[1]["state"] == "free"), key=lambda item: -item[1]["power"])
    free_power = sum(entry["power"] for bank, entry in free)
    rows = [[bank, entry["clock"], entry["registers"], "%.3f" % entry["power"], "%.4f" % entry["load_share"]]
            for bank, entry in free[:TOP_FREE_BANKS]]
    text.append("The %d free-running banks with the most power, of %d (%d registers, %.3f mW), in mW (%s). "
                "The load share is the largest share of clock cycles in which one bit of the bank changes, "
                "a lower bound of the share in which the bank loads.\n\n"
                % (min(TOP_FREE_BANKS, len(free)), len(free), sum(entry["registers"] for bank, entry in free),
                   free_power, args.label))
    text.append(table(["Bank", "Clock", "Registers", "Power", "Load share"], rows))
    text.append("\n")

    # Gated banks by unit
    gated = [entry for entry in banks.values() if entry["state"] != "free"]
    by_unit = collections.OrderedDict()
    for entry in sorted(gated, key=lambda entry: entry["unit"]):
        row = by_unit.setdefault(entry["unit"], {"banks": 0, "registers": 0, "power": 0.0, "gates": set(),
                                                 "low": 1.0, "high": 0.0})
        row["banks"] += 1
        row["registers"] += entry["registers"]
        row["power"] += entry["power"]
        row["gates"].update(entry["gates"])
        row["low"] = min(row["low"], entry["load_share"])
        row["high"] = max(row["high"], entry["load_share"])
    rows = [[unit, row["banks"], len(row["gates"]), row["registers"], "%.3f" % row["power"],
             "%.4f to %.4f" % (row["low"], row["high"])] for unit, row in by_unit.items()]
    partly = sum(1 for entry in gated if entry["state"] == "partly gated")
    text.append("Gated banks by unit, in mW (%s). The load share is the share of clock cycles "
                "that pass the bank's gate.%s\n\n"
                % (args.label, " %d banks are only partly gated and are counted here." % partly if partly else ""))
    text.append(table(["Unit", "Banks", "Gates", "Registers", "Power", "Load share"], rows))
    text.append("\n")

    # Counts
    text.append("Of the %d registers, %d (%d on ``core_clk``, %d on ``fabric_clk``) stand behind %d clock "
                "gates and %d run on a free clock (%d on ``core_clk``, %d on ``fabric_clk``). The netlist "
                "holds %d clock gates, and %d of the %d RAM macros are clocked through one.\n"
                % (counts["registers"], counts["gated_registers"], counts["gated_core_clk"],
                   counts["gated_fabric_clk"], counts["gates_over_registers"], counts["free_registers"],
                   counts["registers_core_clk"] - counts["gated_core_clk"],
                   counts["registers_fabric_clk"] - counts["gated_fabric_clk"], counts["gates"],
                   counts["gated_macros"], counts["macros"]))
    with open(args.rst, "w") as out:
        out.write("".join(text))
    print("wrote %s" % args.rst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one run")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist that the run measured")
    parser.add_argument("--label", required=True, help="run named in the tables")
    parser.add_argument("--csv", help="bank table to write")
    parser.add_argument("--rst", help="tables to write for a run record")
    args = parser.parse_args()

    print("power breakdown: %s" % args.label)
    try:
        results = breakdown(args)
        write_outputs(args, *results)
    except InputError as error:
        print("FAIL %s" % error)
        print("power breakdown: fail")
        return 1
    print("power breakdown: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
