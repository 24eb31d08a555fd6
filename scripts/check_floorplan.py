#!/usr/bin/env python3
"""Floorplan and scan check of a placed STAP layout"""

import argparse
import os
import re
import sys

SOUTH_PORTS = re.compile(r"^(h\w+|irq|epoch|core_clk|fabric_clk|core_rst_n|fabric_rst_n|"
                         r"test_mode|scan_en|scan_in|scan_out|mbist_\w+)$")
WEST_PORTS = re.compile(r"^sample_\w+$")
ALLOWED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)_")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units,
                                   layer.group(1) if layer else "")
    nets = {}
    for entry in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    special = section("SPECIALNETS")
    return units, die, components, pins, nets, special, section("NETS")


def read_netlist_area(path, sizes, plain_flop, scan_flop):
    """Standard-cell area of a flat netlist, with each plain flop as a scan flop"""
    area, cells, unknown = 0.0, 0, []
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
        if not match or match.group(1) in keywords:
            continue
        master = match.group(1)
        if master.startswith("RM_IHPSG13"):
            continue
        if master == plain_flop:
            master = scan_flop
        if master not in sizes:
            unknown.append(master)
            continue
        width, height = sizes[master]
        area += width * height
        cells += 1
    return area, cells, sorted(set(unknown))


def rectangle_union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(one, other):
    return one[0] < other[2] and one[2] > other[0] and one[1] < other[3] and one[3] > other[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--final", action="store_true",
                        help="a finished layout, whose utilization is reported but not held to the start")
    parser.add_argument("--netlist",
                        help="the synthesized netlist, whose cells after the scan swap give the starting utilization")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram_lef = os.path.join(kit, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram_lef, name) for name in os.listdir(sram_lef) if name.startswith("RM_IHPSG13_1P")]
    sizes = read_lef_sizes(lefs)
    units, die, components, pins, nets, special, net_text = read_def(args.def_file)
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    halo = float(settings["macro_halo"])
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    side = float(settings["keepout_side"])
    keepout = (die[2] - side, die[3] - side, die[2], die[3])
    print("checking %s: die %.2f x %.2f um, keep-out %.2f um square" % (args.def_file, die_width, die_height, side))

    # Outline
    if abs(die_width / die_height - float(settings["aspect_ratio"])) > 0.001:
        fail("outline ratio is %.4f" % (die_width / die_height))

    # Macros and the area that they leave
    macros, halos, cell_area = {}, [], 0.0
    for name, (master, x, y, orient) in components.items():
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (master, x, y, orient, (x, y, x + width, y + height))
            halos.append((max(die[0], x - halo), max(die[1], y - halo),
                          min(die[2], x + width + halo), min(die[3], y + height + halo)))
        elif not NOT_LOGIC.match(master):
            cell_area += width * height
        if overlaps((x, y, x + width, y + height), keepout):
            fail("%s lies in the keep-out" % name)
    print("macros: %d" % len(macros))
    for name, (master, x, y, orient, box) in sorted(macros.items()):
        if orient not in ("N", "FS"):
            fail("macro %s has orientation %s, not R0 or MX" % (name, orient))
    free = die_width * die_height - rectangle_union_area(halos + [keepout])
    print("utilization: %.1f%% (%.0f um2 of cells in %.0f um2 left by macros, halos and keep-out)"
          % (100.0 * cell_area / free, cell_area, free))

    # Starting utilization: the netlist's cells after the scan swap over the
    # area left by whole halos and the keep-out, as the outline is derived
    if not args.final:
        share = float(settings["keepout_share"])
        if abs(side - share * die_height) > 0.001:
            fail("keep-out %.2f um is not %.2f of the die height %.2f um" % (side, share, die_height))
        if not args.netlist:
            fail("starting utilization not checked: no netlist given")
        else:
            start_area, start_cells, unknown = read_netlist_area(
                args.netlist, sizes, settings["plain_flop"], settings["scan_flop"])
            for master in unknown:
                fail("netlist cell %s has no size in the LEF" % master)
            if start_cells == 0:
                fail("no standard cell found in %s" % args.netlist)
            halo_sum = sum((box[2] - box[0] + 2 * halo) * (box[3] - box[1] + 2 * halo)
                           for master, x, y, orient, box in macros.values())

            def starting(height):
                width = height * die_width / die_height
                return 100.0 * start_area / (width * height - halo_sum - (share * height) ** 2)

            target = 100.0 * float(settings["target_utilization"])
            start = starting(die_height)
            step = abs(start - starting(die_height + float(settings["die_step_y"])))
            print("starting utilization: %.2f%% (%.0f um2 of %d netlist cells after the scan swap in %.0f um2); "
                  "one die step moves it by %.2f points" % (start, start_area, start_cells,
                                                            die_width * die_height - halo_sum - (share * die_height) ** 2, step))
            if abs(start - target) > step:
                fail("starting utilization %.2f%% is more than one die step (%.2f points) from %.0f%%"
                     % (start, step, target))

    # Metal in the keep-out and above TopMetal1
    for layer, width, coordinates in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)[^(]*((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", special):
        points = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", coordinates):
            x = points[-1][0] if x == "*" else int(x) / units
            y = points[-1][1] if y == "*" else int(y) / units
            points.append((x, y))
        # Special wires end flush with their points and spread across by half their width
        half = int(width) / 2 / units
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        across_x = half if max(xs) == min(xs) else 0.0
        across_y = half if max(ys) == min(ys) else 0.0
        if overlaps((min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y), keepout):
            fail("supply metal on %s enters the keep-out at (%.1f, %.1f)" % (layer, xs[0], ys[0]))
        if layer not in ALLOWED_LAYERS:
            fail("supply metal on %s" % layer)
    for layer in set(re.findall(r"(?:ROUTED|NEW) (\w+)", net_text)):
        if layer not in ALLOWED_LAYERS:
            fail("signal wire on %s" % layer)
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        if ALLOWED_LAYERS.index(high) > ALLOWED_LAYERS.index("TopMetal1") or low not in ALLOWED_LAYERS:
            fail("%s %s leave Metal1 to TopMetal1" % (name, settings[name]))

    # Pin sides
    # The engine column lies between the RAMs on the west edge and the next RAMs east
    west_edge = max([box[2] for master, x, y, orient, box in macros.values() if box[0] <= die[0] + 10] or [die[0]])
    east_edge = min([box[0] for master, x, y, orient, box in macros.values() if box[0] > west_edge] or [die[2]])
    for name, (x, y, layer) in pins.items():
        base = name.split("[")[0]
        where = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        if layer not in ALLOWED_LAYERS:
            fail("pin %s on %s" % (name, layer))
        if WEST_PORTS.match(base) and where != "west":
            fail("pin %s is on the %s edge, not the west" % (name, where))
        if SOUTH_PORTS.match(base) and where != "south":
            fail("pin %s is on the %s edge, not the south" % (name, where))
    if "core_clk" in pins and not west_edge < pins["core_clk"][0] < east_edge:
        fail("core_clk at x %.1f is outside the engine column %.1f to %.1f" % (pins["core_clk"][0], west_edge, east_edge))
    print("pins: %d" % len(pins))

    # Scan chains
    pin_net = {}
    net_pins = {}
    for net, members in nets.items():
        net_pins[net] = members
        for member in members:
            pin_net[member] = net

    def driver(net):
        for component, pin in net_pins.get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
                return (component, pin)
        return None

    def clock_of(component):
        net = pin_net.get((component, "CLK"))
        for depth in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            net = pin_net.get((source[0], "CLK" if "lgcp" in master else "A"))
        return None

    def shift_loads(net):
        # Loads on SCD pins, through the buffers and inverters that repair may add
        found, seen, nets_to_visit = [], set(), [net]
        while nets_to_visit:
            current = nets_to_visit.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in net_pins.get(current, []):
                if pin == "SCD":
                    found.append(component)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", components.get(component, ("",))[0]):
                    nets_to_visit.append(pin_net.get((component, "X"), pin_net.get((component, "Y"))))
        return found, seen

    chains = []
    for index in range(8):
        net = pin_net.get(("PIN", "scan_in[%d]" % index))
        flops = []
        while net is not None:
            loads, reached = shift_loads(net)
            if len(loads) != 1 or loads[0] in flops:
                break
            flops.append(loads[0])
            net = pin_net.get((loads[0], "Q"))
        reached = shift_loads(net)[1] if net else set()
        reaches_port = any(("PIN", "scan_out[%d]" % index) in net_pins.get(each, []) for each in reached)
        clocks = {clock_of(flop) for flop in flops}
        print("chain %d: %d flops on %s%s" % (index, len(flops), ", ".join(sorted(str(c) for c in clocks)),
                                             "" if reaches_port else ", not reaching its scan_out"))
        if not flops or not reaches_port:
            fail("chain %d is not stitched from scan_in to scan_out" % index)
        if flops and len(clocks) != 1:
            fail("chain %d crosses clock domains" % index)
        elif flops:
            last = flops[-1]
            source = driver(pin_net.get((last, "D")))
            if source and source[0] != "PIN" and source[0] in components and \
                    components[source[0]][0] == settings["scan_flop"] and clock_of(source[0]) not in clocks:
                fail("chain %d ends on the first stage of a synchronizer" % index)
        chains.append((len(flops), clocks))
    core = [length for length, clocks in chains if clocks == {"core_clk"}]
    fabric = [length for length, clocks in chains if clocks == {"fabric_clk"}]
    if len(core) != int(settings["core_chains"]) or len(fabric) != 1:
        fail("%d chains on core_clk and %d on fabric_clk" % (len(core), len(fabric)))
    elif max(core) - min(core) > 1:
        fail("core chains range from %d to %d flops" % (min(core), max(core)))

    if failures:
        print("floorplan check: %d failures" % len(failures))
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
