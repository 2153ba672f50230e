#!/usr/bin/env python3
"""usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF FLOW_DIR LEF..."""

import glob
import os
import re
import sys

UTILIZATION = 0.63
UTILIZATION_WINDOW = 0.01
HALO_X_UM = 1.0
HALO_Y_UM = 0.5
CHAINS = 16
TOP_SIGNAL_LAYER = 7
LANDING_UM = 2.0
DATA_MACRO = "fakeram_256x64"
LINK_MACRO = "fakeram7_256x32"
EDGES = {
    "west": ["cell_*", "credit_*"],
    "east": ["slot_*", "resp_*"],
    "north": ["h*", "clk", "rst_n", "scan_*"],
}
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Layout:
    def __init__(self, path, lef):
        with open(path) as file:
            text = file.read()
        self.path = path
        self.lef = lef
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            width, height = lef.sites[site]
            x0, y0 = int(x) / self.units, int(y) / self.units
            self.rows.append((x0, y0, x0 + int(count_x) * width, y0 + int(count_y) * height))
        self.components = {}
        for statement in section(text, "COMPONENTS"):
            fields = statement.split()
            name, master = fields[1], fields[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)
        self.pins = {}
        for statement in section(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        self.net_layers = {}
        for statement in section(text, "NETS"):
            name = statement.split()[1]
            head = statement.split("+", 1)[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        self.supply_wires = []
        for statement in section(text, "SPECIALNETS"):
            net = statement.split()[1]
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
                fields = segment.split()
                corners = re.findall(r"\( (\S+) (\S+)", segment)
                self.supply_wires.append((net, fields[0], int(fields[1]) / self.units, corners))

    def box(self, name):
        master, location = self.components[name]
        width, height = self.lef.sizes[master]
        x, y, orientation = location
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)


class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = {}
        self.sites = {}
        for path in paths:
            with open(path) as file:
                text = file.read()
            for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                self.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
                body = match.group(2)
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                kind = re.search(r"CLASS (\w+)", body)
                self.sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                self.classes[match.group(1)] = kind.group(1) if kind else "CORE"
                for pin, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body):
                    self.directions[(match.group(1), pin)] = direction


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError("no %s section" % name)
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), base(name)) for pattern in patterns)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed.append(name)


def core_box(layout):
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_outline(report, layout):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    report.check("outline", abs(width - 2 * height) < 0.01, "die %.3f x %.3f um" % (width, height))


def check_utilization(report, floorplan, flow_dir):
    core = core_box(floorplan)
    cells = 0.0
    for name, (master, location) in floorplan.components.items():
        if master.startswith("TAPCELL"):
            continue
        width, height = floorplan.lef.sizes[master]
        cells += width * height
    value = cells / area(core)
    report.check("utilization", abs(value - UTILIZATION) <= UTILIZATION_WINDOW,
                 "%.2f%% of a %.1f um2 core, target %.0f%% within %.0f point" %
                 (100 * value, area(core), 100 * UTILIZATION, 100 * UTILIZATION_WINDOW))
    with open(os.path.join(flow_dir, "floorplan.tcl")) as file:
        setting = re.search(r"^set utilization ([\d.]+)", file.read(), re.M)
    report.check("utilization setting", setting is not None and float(setting.group(1)) == UTILIZATION,
                 "flow sets %s" % (setting.group(1) if setting else "nothing"))


def macros(layout, master):
    return sorted(name for name, (cell, _) in layout.components.items() if cell == master)


def check_keepouts(report, layout):
    blocks = [layout.box(name) for name, (master, _) in layout.components.items()
              if layout.lef.classes.get(master) == "BLOCK"]
    intruders = []
    for name, (master, location) in layout.components.items():
        if layout.lef.classes.get(master) == "BLOCK" or location is None:
            continue
        x0, y0, x1, y1 = layout.box(name)
        for bx0, by0, bx1, by1 in blocks:
            if x0 < bx1 + HALO_X_UM and x1 > bx0 - HALO_X_UM and y0 < by1 + HALO_Y_UM and y1 > by0 - HALO_Y_UM:
                intruders.append(name)
                break
    unplaced = [name for name, (_, location) in layout.components.items() if location is None]
    report.check("keep-outs", not intruders and len(blocks) == 40 and not unplaced,
                 "%d macros, %d cells within %.1f um of a macro's side or %.1f um of its end%s, %d unplaced" %
                 (len(blocks), len(intruders), HALO_X_UM, HALO_Y_UM,
                  " (first %s)" % intruders[0] if intruders else "", len(unplaced)))


def check_macros(report, layout):
    problems = []
    data = macros(layout, DATA_MACRO)
    links = macros(layout, LINK_MACRO)
    if len(data) != 36 or len(links) != 4:
        problems.append("%d data and %d link macros" % (len(data), len(links)))
    columns = {}
    for name in data:
        columns.setdefault(round(layout.box(name)[0], 3), []).append(name)
    if len(columns) != 12 or any(len(members) != 3 for members in columns.values()):
        problems.append("data macros not in twelve columns of three")
    core = core_box(layout)
    for position, x in enumerate(sorted(columns)):
        for name in columns[x]:
            orientation = ORIENTATION.get(layout.components[name][1][2])
            wanted = "MY" if position % 2 == 0 else "R0"
            bank = re.search(r"u_bank(\d)", name)
            if orientation != wanted:
                problems.append("%s is %s, not %s" % (name, orientation, wanted))
            if not bank or int(bank.group(1)) != position // 3:
                problems.append("%s stands in column %d" % (name, position))
            if min(layout.box(other)[1] for other in columns[x]) > core[1] + 0.3:
                problems.append("column %d is not on the south edge" % position)
                break
    spine = core[3] - 45.0
    ordered = sorted(links, key=lambda name: layout.box(name)[0])
    for position, name in enumerate(ordered):
        orientation = ORIENTATION.get(layout.components[name][1][2])
        wanted = "MY" if position % 2 == 0 else "R0"
        if orientation != wanted:
            problems.append("%s is %s, not %s" % (name, orientation, wanted))
        if layout.box(name)[1] < spine:
            problems.append("%s is below the spine" % name)
        bank = re.search(r"u_bank(\d)", name)
        if not bank or int(bank.group(1)) != position:
            problems.append("%s is link macro %d from the west" % (name, position))
    if links:
        middle = (layout.die[0] + layout.die[2]) / 2
        centre = (layout.box(ordered[0])[0] + layout.box(ordered[-1])[2]) / 2
        if abs(centre - middle) > 10.0:
            problems.append("link macros centred %.1f um off the middle" % (centre - middle))
    report.check("macros", not problems, "; ".join(problems[:6]) or "36 data macros in 12 columns, 4 link macros in the spine")


def check_pins(report, layout):
    problems = []
    x0, y0, x1, y1 = layout.die
    side = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            problems.append("%s is not placed" % name)
            continue
        x, y = pin["at"]
        if abs(x - x0) < 0.5:
            side[name] = "west"
        elif abs(x - x1) < 0.5:
            side[name] = "east"
        elif abs(y - y1) < 0.5:
            side[name] = "north"
        else:
            side[name] = "south"
        wanted = [edge for edge, patterns in EDGES.items() if matches(name, patterns)]
        if side[name] not in wanted:
            problems.append("%s on the %s edge" % (name, side[name]))
    for bus in ("cell_data", "resp_data"):
        bits = sorted((index(name), layout.pins[name]["at"][1]) for name in layout.pins
                      if base(name) == bus and layout.pins[name]["at"])
        if len(bits) != 512:
            problems.append("%s has %d placed bits" % (bus, len(bits)))
        elif any(later <= earlier for (_, earlier), (_, later) in zip(bits, bits[1:])):
            problems.append("%s is not in lane order from south to north" % bus)
    report.check("pins", not problems, "; ".join(problems[:6]) or "%d pins on their edges, both data buses in lane order" % len(side))


def trace_clock(layout, sinks, port):
    domain = {}
    frontier = [net for net, members in layout.nets.items() if ("PIN", port) in members]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                continue
            master = layout.components[instance][0]
            if layout.lef.directions.get((master, pin)) != "INPUT":
                continue
            if instance in sinks and pin == "CLK":
                domain[instance] = port
            elif re.match(r"(BUF|INV|HB|ICG)", master):
                for output in sinks_of(layout, instance, "OUTPUT"):
                    frontier.append(output)
    return domain


def sinks_of(layout, instance, direction):
    master = layout.components[instance][0]
    return [net for net, pin in layout.pin_nets.get(instance, []) if layout.lef.directions.get((master, pin)) == direction]


def check_chains(report, layout):
    layout.pin_nets = {}
    for net, members in layout.nets.items():
        for instance, pin in members:
            if instance != "PIN":
                layout.pin_nets.setdefault(instance, []).append((net, pin))
    scan_flops = {name for name, (master, _) in layout.components.items() if re.match(r"SDF[HL]x", master)}
    domain = trace_clock(layout, scan_flops, "clk")
    domain.update(trace_clock(layout, scan_flops, "hclk"))
    net_of = {(instance, pin): net for instance, pins in layout.pin_nets.items() for net, pin in pins}
    problems = []
    chains = []
    for chain in range(CHAINS):
        scan_in = "scan_in[%d]" % chain
        scan_out = "scan_out[%d]" % chain
        members = []
        net = next((net for net, pins in layout.nets.items() if ("PIN", scan_in) in pins), None)
        ended = False
        while net is not None and len(members) <= len(scan_flops):
            stops = next_stops(layout, net, scan_flops, scan_out, net_of, 8)
            if stops == ["end"]:
                ended = True
                break
            if len(stops) != 1:
                break
            members.append(stops[0])
            net = net_of.get((stops[0], "QN"))
        if not ended:
            problems.append("chain %d does not reach %s" % (chain, scan_out))
        chains.append(members)
    stitched = [flop for members in chains for flop in members]
    if len(set(stitched)) != len(stitched) or set(stitched) != scan_flops:
        problems.append("%d of %d scan flops stitched, %d twice" %
                        (len(set(stitched)), len(scan_flops), len(stitched) - len(set(stitched))))
    fabric = {flop for flop, clock in domain.items() if clock == "hclk"}
    if set(chains[-1]) != fabric:
        problems.append("chain 15 holds %d flops, %d flops are on hclk" % (len(chains[-1]), len(fabric)))
    sizes = [len(members) for members in chains[:-1]]
    if sizes and max(sizes) - min(sizes) > 1:
        problems.append("core chains hold %d to %d flops" % (min(sizes), max(sizes)))
    for chain, members in enumerate(chains):
        if not members:
            continue
        last = members[-1]
        source = net_of.get((last, "D"))
        drivers = [instance for instance, pin in layout.nets.get(source, []) if instance in scan_flops and pin == "QN"]
        if drivers and domain.get(drivers[0]) != domain.get(last):
            problems.append("chain %d ends on a synchronizer's first stage, %s" % (chain, last))
    report.check("scan chains", not problems, "; ".join(problems[:6]) or
                 "16 chains, %d flops, core chains of %d to %d, chain 15 of %d hclk flops" %
                 (len(stitched), min(sizes), max(sizes), len(chains[-1])))


def next_stops(layout, net, scan_flops, scan_out, net_of, depth):
    """The scan inputs and the scan output that a chain net reaches, also through buffers, inverters
    and the AND gates that scan_mode opens at the chain ends."""
    pins = layout.nets.get(net, [])
    if ("PIN", scan_out) in pins:
        return ["end"]
    stops = [instance for instance, pin in pins if pin == "SI" and instance in scan_flops]
    if depth == 0:
        return stops
    for instance, pin in pins:
        if instance == "PIN" or not re.match(r"(BUF|HB|INV|AND2)", layout.components[instance][0]):
            continue
        if layout.components[instance][0].startswith("AND2") and not (re.match(r"scan_(in|out)_gate_\d+$", instance) and pin == "B"):
            continue
        if layout.lef.directions.get((layout.components[instance][0], pin)) == "INPUT":
            stops += next_stops(layout, net_of.get((instance, "Y")), scan_flops, scan_out, net_of, depth - 1)
    return stops


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


def check_layers(report, layout, flow_dir):
    problems = []
    for script in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(script) as file:
            for low, high in re.findall(r"set_routing_layers\s.*?-signal\s+M(\d+)-M(\d+)", file.read()):
                if int(low) < 1 or int(high) > TOP_SIGNAL_LAYER:
                    problems.append("%s routes signals on M%s to M%s" % (os.path.basename(script), low, high))
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"]:
            number = layer_number(pin["layer"])
            if number is None or number > TOP_SIGNAL_LAYER:
                problems.append("pin %s on %s" % (name, pin["layer"]))
    for name, layers in layout.net_layers.items():
        high = [layer for layer in layers if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER]
        if high:
            problems.append("net %s on %s" % (name, ",".join(sorted(high))))
    straps = 0
    for net, layer, width, corners in layout.supply_wires:
        number = layer_number(layer)
        if number is None or not 3 <= number <= 7 or len(corners) < 2:
            continue
        (xa, ya), (xb, yb) = corners[0], corners[1]
        xb = xa if xb == "*" else xb
        yb = ya if yb == "*" else yb
        if max(abs(int(xb) - int(xa)), abs(int(yb) - int(ya))) / layout.units > LANDING_UM:
            straps += 1
    if straps:
        problems.append("%d supply straps on M3 to M7" % straps)
    report.check("layers", not problems, "; ".join(problems[:6]) or "signals on M1 to M7, no supply straps on M3 to M7")


def main(arguments):
    if len(arguments) < 4:
        print(__doc__.strip())
        return 2
    floorplan_def, placed_def, flow_dir = arguments[:3]
    try:
        library = Library(arguments[3:])
        floorplan = Layout(floorplan_def, library)
        placed = Layout(placed_def, library)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print("ERROR: %s" % error)
        return 2
    report = Report()
    check_outline(report, placed)
    check_utilization(report, floorplan, flow_dir)
    check_keepouts(report, placed)
    check_macros(report, placed)
    check_pins(report, placed)
    check_chains(report, placed)
    check_layers(report, placed, flow_dir)
    if report.failed:
        print("floorplan check: %d failed (%s)" % (len(report.failed), ", ".join(report.failed)))
        return 1
    print("floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
