#!/usr/bin/env python3
"""STAP timing model check"""

import argparse
import re
import sys
import tomllib

from check_floorplan import read_def

# Port groups of the func mode, in which the models are written, with the
# clock that times each. test_mode, scan_en and mbist_mode are held at 0 by
# case analysis, and the inputs that sign-off lists as unread reach nothing,
# so neither has an arc. The resets assert asynchronously and release through
# synchronizers, so each has only the release bound against its own clock and
# no hold.
CLOCKS = ("core_clk", "fabric_clk")
STATIC = ("test_mode", "scan_en", "mbist_mode")
RESETS = {"core_rst_n": "core_clk", "fabric_rst_n": "fabric_clk"}
PORT_CLOCKS = [
    (re.compile(r"^(sample_\w+|epoch|mbist_\w+)(\[\d+\])?$|^scan_(in|out)\[[0-6]\]$"), "core_clk"),
    (re.compile(r"^(h\w+)(\[\d+\])?$|^irq$|^scan_(in|out)\[7\]$"), "fabric_clk"),
]
RELEASE_ARCS = ("setup_rising", "recovery_rising")
LATENCY_TOLERANCE_NS = 0.005
LATENCY_ROW = re.compile(r"^(?:(\d+(?:\.\d+)+)\s+)?``(\w+)``\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s*$")
CORNERS = ("slow", "typical", "fast")

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError("unreadable text at character %d" % position)
            return
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


def parse(stream, group):
    for word in stream:
        if word == "}":
            return group
        following = next(stream)
        if following == ":":
            value = next(stream)
            if next(stream) != ";":
                raise ValueError("attribute %s has no ';'" % word)
            group.attributes[word] = value
        elif following == "(":
            names = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    names.append(item)
            after = next(stream)
            if after == "{":
                group.groups.append(parse(stream, Group(word, names)))
            elif after == ";":
                group.attributes[word] = names
            else:
                raise ValueError("%s(...) is followed by '%s'" % (word, after))
        else:
            raise ValueError("'%s' follows '%s'" % (following, word))
    raise ValueError("group %s is not closed" % group.kind)


def read_liberty(path):
    stream = tokens(open(path).read())
    if next(stream) != "library" or next(stream) != "(":
        raise ValueError("no library group")
    names = []
    for item in stream:
        if item == ")":
            break
        names.append(item)
    if next(stream) != "{":
        raise ValueError("library group has no body")
    library = parse(stream, Group("library", names))
    if next(stream, None) is not None:
        raise ValueError("text after the library group")
    return library


def notes_latency(path, release):
    """The latency rows of the notes, those of the given release where a row names one"""
    figures = {}
    for line in open(path):
        match = LATENCY_ROW.match(line.strip())
        if not match or match.group(2) not in CLOCKS:
            continue
        if match.group(1) is not None and match.group(1) != release:
            continue
        figures[match.group(2)] = dict(zip(CORNERS, (float(value) for value in match.groups()[2:])))
    return figures


def unread_inputs(path):
    config = tomllib.load(open(path, "rb"))
    return {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry["names"]}


def expected_clock(name):
    for pattern, clock in PORT_CLOCKS:
        if pattern.match(name):
            return clock
    return None


def check_model(path, ports, unread, notes, fail):
    print("reading %s" % path)
    try:
        library = read_liberty(path)
    except (OSError, ValueError, StopIteration) as error:
        fail("%s can't be read: %s" % (path, error or "early end"))
        return
    corner = next((corner for corner in CORNERS if library.names and library.names[0].endswith("_" + corner)), None)
    cells = [group for group in library.groups if group.kind == "cell"]
    if corner is None or len(cells) != 1:
        fail("%s: library %s with %d cells is no corner's model" % (path, library.names, len(cells)))
        return
    cell = cells[0]

    # Collect the pins, with those of each bus under their full names
    pins = {group.names[0]: group for group in cell.groups if group.kind == "pin"}
    for bus in (group for group in cell.groups if group.kind == "bus"):
        for pin in (group for group in bus.groups if group.kind == "pin"):
            if not pin.names[0].startswith(bus.names[0] + "["):
                fail("%s: pin %s of bus %s has no full name" % (corner, pin.names[0], bus.names[0]))
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.names[0]] = pin
    for name in sorted(set(ports) - set(pins)):
        fail("%s: port %s has no pin" % (corner, name))
    for name in sorted(set(pins) - set(ports)):
        fail("%s: pin %s is not a port of the layout" % (corner, name))

    # Collect each pin's arcs as (related pin, timing type)
    counts = {}
    for name, pin in sorted(pins.items()):
        arcs = {(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
                for timing in pin.groups if timing.kind == "timing"}
        direction = pin.attributes.get("direction")
        if name in CLOCKS:
            wanted, kind = {("", "min_clock_tree_path"), ("", "max_clock_tree_path")}, "clock"
            missing = wanted - arcs
            extra = set()
        elif name in STATIC or name in unread:
            kind = "static" if name in STATIC else "unread"
            missing, extra = set(), arcs
        elif name in RESETS:
            kind = "reset"
            clock = RESETS[name]
            release = {(clock, arc) for arc in RELEASE_ARCS} & arcs
            missing = set() if release else {(clock, RELEASE_ARCS[0])}
            extra = arcs - release
        else:
            clock = expected_clock(name)
            if clock is None:
                fail("%s: pin %s has no clock in the port plan" % (corner, name))
                continue
            if direction == "output":
                kind, wanted = "output", {(clock, "rising_edge")}
            else:
                kind, wanted = "input", {(clock, "setup_rising"), (clock, "hold_rising")}
            missing = wanted - arcs
            extra = arcs - wanted
        counts[kind] = counts.get(kind, 0) + 1
        for related, arc in sorted(missing):
            fail("%s: %s %s has no %s arc%s" % (corner, kind, name, arc, " from " + related if related else ""))
        for related, arc in sorted(extra):
            fail("%s: %s %s has a %s arc from %s" % (corner, kind, name, arc, related or "nothing"))
    print("%s: %s" % (corner, ", ".join("%d %s" % (count, kind) for kind, count in sorted(counts.items()))))

    # Take the mean of the earliest and latest register at zero input slew as
    # each clock's latency, because the port budgets count from the mean arrival
    for clock in CLOCKS:
        if clock not in pins:
            continue
        delays = {}
        for timing in pins[clock].groups:
            kind = timing.attributes.get("timing_type")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            rise = [group for group in timing.groups if group.kind == "cell_rise"]
            values = rise[0].attributes.get("values") if rise else None
            delays[kind] = float(values[0].split(",")[0]) if values else None
        if len(delays) != 2 or None in delays.values():
            fail("%s: %s latency tables can't be read" % (corner, clock))
            continue
        early = delays["min_clock_tree_path"]
        late = delays["max_clock_tree_path"]
        latency = (early + late) / 2
        print("%s: %s latency %.3f ns (registers from %.3f to %.3f ns)" % (corner, clock, latency, early, late))
        if clock not in notes:
            fail("%s: %s latency: the integration notes give no figure (a row ``%s`` SLOW TYPICAL FAST in ns)"
                 % (corner, clock, clock))
        elif abs(notes[clock][corner] - latency) > LATENCY_TOLERANCE_NS:
            fail("%s: %s latency %.3f ns, the integration notes give %.3f ns"
                 % (corner, clock, latency, notes[clock][corner]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="Liberty models, one a corner")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose ports the models must have")
    parser.add_argument("--notes", default="doc/integration.rst")
    parser.add_argument("--release", default="1.2", help="release whose latency rows the models must match")
    parser.add_argument("--signoff", default="signoff/stap.toml", help="configuration that lists unread inputs")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    print("reading %s" % args.def_file)
    ports = [name for name in read_def(args.def_file)[3] if name not in ("VDD", "VSS")]
    unread = unread_inputs(args.signoff)
    notes = notes_latency(args.notes, args.release)
    print("ports: %d, unread inputs: %s" % (len(ports), ", ".join(sorted(unread))))
    for path in args.models:
        check_model(path, ports, unread, notes, fail)

    if failures:
        print("Liberty check: %d failures" % len(failures))
        return 1
    print("Liberty check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
