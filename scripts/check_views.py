#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import format_table, pin_rows, read_def  # noqa: E402

SHOWN = 20


class Report:
    def __init__(self):
        self.failures = 0
        self.faults = {}

    def fail(self, check, detail):
        count = self.faults.get(check, 0)
        self.faults[check] = count + 1
        self.failures += 1
        if count < SHOWN:
            print(f"FAIL {check}: {detail}")

    def passed(self, check, detail):
        if not self.faults.get(check):
            print(f"PASS {check}: {detail}")

    def close(self):
        for check, count in self.faults.items():
            if count > SHOWN:
                print(f"FAIL {check}: {count - SHOWN} more faults not shown")


def labelled(items):
    pairs = []
    for item in items or []:
        label, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"give {item} as LABEL=PATH")
        pairs.append((label, path))
    return pairs


# LEF

def read_lef(path, units):
    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    blocked = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "SIZE" and pin is None:
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif key == "ORIGIN" and pin is None:
                origin = (round(float(words[1]) * units), round(float(words[2]) * units))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif key == "OBS":
                in_obs = True
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [round(float(word) * units) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: unread RECT line: {line.strip()}")
                rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                        max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                if pin is not None:
                    pin["shapes"].append((layer, rect))
                elif in_obs:
                    blocked.setdefault(layer, []).append(rect)
            elif key in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: {key} shapes are not read: {line.strip()}")
    for pin in pins.values():
        pin["shapes"].sort()
    return macro, size, origin, pins, blocked


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:'
    r'(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*(?P<end>[{;])'
    r'|(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}"]*?)\s*;'
    r'|(?P<close>\})'
    r')\s*')


def read_liberty(path):
    """Library name, nom_voltage, and per cell its pins {name: direction} and the clock-to-output values."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    library = {"name": None, "nom_voltage": None, "cells": {}}
    stack = []
    cell = None
    pin = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}: unread text near line {line}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("close"):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed[0] in ("pin", "bus") and closed[2] is pin:
                pin = stack_pin(stack)
            continue
        if match.group("group"):
            kind = match.group("group")
            argument = match.group("args").strip().strip('"')
            if match.group("end") == ";":
                if kind == "values" and pin is not None and stack and stack[-1][0] in ("cell_rise", "cell_fall") \
                        and len(stack) > 1 and stack[-2][1].get("edge"):
                    numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", match.group("args"))]
                    cell["clock_to_output"].setdefault(pin["name"], []).extend(numbers)
                continue
            entry = (kind, {}, None)
            if kind == "library":
                library["name"] = argument
            elif kind == "cell":
                cell = {"pins": {}, "supplies": set(), "clock_to_output": {}}
                library["cells"][argument] = cell
            elif kind in ("pin", "bus") and cell is not None:
                parent = stack_pin(stack)
                pin = {"name": argument, "direction": parent["direction"] if parent else None,
                       "kind": kind, "bits": []}
                if parent:
                    parent["bits"].append(pin)
                else:
                    cell["pins"][argument] = pin
                entry = (kind, {}, pin)
            elif kind == "pg_pin" and cell is not None:
                cell["supplies"].add(argument)
            stack.append(entry)
            continue
        name = match.group("name")
        value = match.group("value").strip().strip('"')
        if not stack:
            raise ValueError(f"{path}: attribute {name} outside a group")
        if stack[-1][0] == "library" and name == "nom_voltage":
            library["nom_voltage"] = float(value)
        elif stack[-1][0] in ("pin", "bus") and name == "direction":
            stack[-1][2]["direction"] = value
        elif stack[-1][0] == "timing" and name == "timing_type" and value in ("rising_edge", "falling_edge"):
            stack[-1][1]["edge"] = True
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    return library


def stack_pin(stack):
    for kind, _, pin in reversed(stack):
        if kind in ("pin", "bus"):
            return pin
    return None


def liberty_bits(cell, types):
    """The cell's pins bit by bit, a bus without bit groups spread by its bus_type."""
    bits = {}
    for name, pin in cell["pins"].items():
        if pin["kind"] == "pin":
            bits[name] = pin["direction"]
            continue
        if pin["bits"]:
            for bit in pin["bits"]:
                bits[bit["name"]] = bit["direction"] or pin["direction"]
        elif name in types:
            low, high = sorted(types[name])
            for index in range(low, high + 1):
                bits[f"{name}[{index}]"] = pin["direction"]
    return bits


def liberty_types(path):
    with open(path) as handle:
        text = handle.read()
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        body = match.group(2)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    return types


# netlist

def read_verilog_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        modules[match.group(1).lstrip("\\")] = match.group(2)
    if top not in modules:
        return sorted(modules), None
    ports = {}
    for statement in modules[top].split(";"):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", statement,
                             flags=re.S)
        if not match:
            continue
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if match.group(2):
                low, high = sorted((int(match.group(3)), int(match.group(4))))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    return sorted(modules), ports


# parasitics

def read_spef_ports(path):
    design = None
    names = {}
    ports = {}
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*D_NET") or words[0] in ("*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                break
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}.get(words[1], words[1])
    return design, ports


# constraints

ALLOWED_QUERIES = {"list", "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
                   "all_inputs", "all_outputs", "all_clocks", "all_registers"}
SCRIPT_WORDS = {"source", "proc", "set", "if", "foreach", "for", "while", "namespace", "package", "expr", "eval",
                "upvar", "global", "uplevel", "return", "lappend", "dict"}


def check_sdc(report, label, path, pins):
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    commands = 0
    for number, line in enumerate(lines, 1):
        plain = re.sub(r"\{[^{}]*\}", "{}", line).strip()
        if not plain or plain.startswith("#"):
            continue
        commands += 1
        first = plain.split()[0]
        if first in SCRIPT_WORDS:
            report.fail(f"sdc {label}", f"line {number} is Tcl, not a constraint: {line.strip()[:80]}")
        if "$" in plain:
            report.fail(f"sdc {label}", f"line {number} reads a variable: {line.strip()[:80]}")
        for query in re.findall(r"\[\s*(\S+)", plain):
            if query not in ALLOWED_QUERIES:
                report.fail(f"sdc {label}", f"line {number} calls {query}: {line.strip()[:80]}")
        for names in re.findall(r"\[\s*get_ports\s+(\{[^}]*\}|\S+?)\s*\]", line):
            for name in names.strip("{}").split():
                if "*" in name or "?" in name:
                    if not any(re.fullmatch(re.escape(name).replace(r"\*", ".*").replace(r"\?", "."), pin)
                               for pin in pins):
                        report.fail(f"sdc {label}", f"line {number} names ports {name}, which match no pin")
                elif name not in pins:
                    report.fail(f"sdc {label}", f"line {number} names port {name}, which is no pin")
    if commands == 0:
        report.fail(f"sdc {label}", "no constraints")
    report.passed(f"sdc {label}", f"{commands} commands, every value written out and every port a pin")


# read back

def check_readback(report, label, path):
    check = f"readback {label}"
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.fail(check, f"cannot read {path}: {error.strerror}")
        return
    start = next((n for n, line in enumerate(lines) if line.startswith("readback: ")), None)
    if start is None:
        errors = [line.strip() for line in lines if line.startswith("Error") or "[ERROR" in line]
        report.fail(check, "the session stopped before the netlist was linked" + (f": {errors[-1]}" if errors else ""))
        return
    figures = {}
    faults = []
    for line in lines[start:]:
        if "[WARNING" in line or "[ERROR" in line or line.startswith("Error"):
            faults.append(line.strip())
        match = re.match(r"readback: (\d+) drivers without parasitics, (\d+) of them with loads", line)
        if match:
            figures["unloaded"] = int(match.group(1)) - int(match.group(2))
            figures["loaded"] = int(match.group(2))
        match = re.match(r"readback: no parasitics on the loaded driver (\S+)", line)
        if match:
            faults.append(f"{match.group(1)} drives a load and has no parasitics")
        match = re.match(r"readback: (\d+) unconstrained endpoints", line)
        if match:
            figures["unconstrained"] = int(match.group(1))
        match = re.match(r"readback: unconstrained endpoint (\S+)", line)
        if match:
            faults.append(f"{match.group(1)} is an unconstrained endpoint")
        match = re.match(r"readback: worst (setup|hold) slack (-?[\d.]+) ps", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        if line.startswith("readback: done"):
            figures["done"] = True
    for figure, what in (("loaded", "the parasitic annotation"), ("unconstrained", "the unconstrained endpoints"),
                         ("setup", "the setup slack"), ("hold", "the hold slack"), ("done", "the end of the session")):
        if figure not in figures:
            report.fail(check, f"the log has no line for {what}")

    # the counts first, since the session names only the first few of each
    if figures.get("loaded", 0) > 1:
        report.fail(check, f"{figures['loaded']} loaded drivers have no parasitics")
    if figures.get("unconstrained", 0) > 1:
        report.fail(check, f"{figures['unconstrained']} endpoints are unconstrained")
    for fault in faults:
        report.fail(check, fault)
    if all(figure in figures for figure in ("done", "setup", "hold")):
        report.passed(check, f"every loaded net annotated ({figures['unloaded']} drivers without a load left out), "
                      f"constraints read without a warning and every endpoint constrained; "
                      f"worst setup {figures['setup']:.1f} ps, hold {figures['hold']:.1f} ps")


# layout

def check_gds(report, path, technology, design, units, die, def_pins):
    try:
        import klayout.db as db
    except ImportError:
        report.fail("gds", "the klayout Python module is missing, so the GDS is not read")
        return
    with open(technology) as handle:
        label_layers = {name: (int(layer), int(datatype)) for name, layer, datatype
                        in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", handle.read())}
    if not label_layers:
        report.fail("gds", f"{technology} maps no label layers")
        return
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report.fail("gds", f"cannot read {path}: {error}")
        return
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        report.fail("cell gds", f"the top cells are {[cell.name for cell in tops]}, the DEF's design is {design}")
        return
    report.passed("cell gds", design)
    top = tops[0]
    scale = layout.dbu * units
    box = top.bbox()
    corners = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    if corners != die:
        report.fail("outline gds", f"the top cell spans ({', '.join(micron(v, units) for v in corners)}), "
                    f"the DEF's die ({', '.join(micron(v, units) for v in die)})")
    report.passed("outline gds", "the top cell spans the die")

    labels = {}
    for metal, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((metal, round(text.x * scale), round(text.y * scale)))
    for name in sorted(set(def_pins) - set(labels)):
        report.fail("pins gds", f"{name} has no label")
    for name in sorted(set(labels) - set(def_pins)):
        report.fail("pins gds", f"{name} is labelled, and is not a pin of the DEF")
    for name in sorted(set(def_pins) & set(labels)):
        shapes = def_pins[name]["shapes"]
        placed = any(metal == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                     for metal, x, y in labels[name] for layer, rect in shapes)
        if not placed:
            metal, x, y = labels[name][0]
            report.fail("position gds", f"{name} is labelled on {metal} at ({micron(x, units)} {micron(y, units)}), "
                        f"outside its shapes {shapes_text(shapes[:2], units)}")
    report.passed("pins gds", f"a label on every pin of the DEF, {len(labels)} in all")
    report.passed("position gds", "every label on one of its pin's shapes")


# comparisons

def micron(value, units):
    return f"{value / units:.3f}"


def shapes_text(shapes, units):
    return ", ".join(f"{layer} ({micron(r[0], units)} {micron(r[1], units)}) ({micron(r[2], units)} {micron(r[3], units)})"
                     for layer, r in shapes)


def compare_pins(report, label, reference, found, what):
    """Pin names and directions of one view against the DEF's."""
    for name in sorted(set(reference) - set(found)):
        report.fail(f"pins {label}", f"{name} is missing ({what})")
    for name in sorted(set(found) - set(reference)):
        report.fail(f"pins {label}", f"{name} is not a pin of the DEF")
    for name in sorted(set(reference) & set(found)):
        if found[name] is None or found[name].lower() != reference[name].lower():
            report.fail(f"direction {label}", f"{name} is {found[name]}, the DEF has {reference[name].lower()}")
    report.passed(f"pins {label}", f"the DEF's {len(reference)} pins with their directions")
    report.passed(f"direction {label}", "every pin as in the DEF")


def table_rows(text):
    rows = {}
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        rows.setdefault(words[2] if len(words) > 2 else line, []).append(" ".join(words))
    return rows


def compare_tables(report, check, expected, path, source):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        report.fail(check, f"cannot read {path}: {error.strerror}")
        return
    lines = text.splitlines()
    rows = table_rows(text)
    want = table_rows(expected)
    if not lines or not re.match(r"# generated by scripts/pin_order\.py\b", lines[0]):
        report.fail(check, f"{path} does not open with the line that names its generator")
    for name in sorted(set(want) - set(rows)):
        report.fail(check, f"{name} is missing")
    for name in sorted(set(rows) - set(want)):
        report.fail(check, f"{name} is not a pin of {source}")
    for name in sorted(set(rows) & set(want)):
        if rows[name] != want[name]:
            have, given = next((a, b) for a, b in zip(rows[name] + [""], want[name] + [""]) if a != b)
            report.fail(check, f"{name} stands as '{have}', {source} gives '{given}'")
    report.passed(check, f"{sum(len(r) for r in want.values())} rows, each as {source} gives it")


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views of a block agree on its pins.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE", help="slowest corner first")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--reference-table", help="the committed table that the level must keep")
    parser.add_argument("--spef", nargs="*", metavar="CORNER=FILE")
    parser.add_argument("--sdc", nargs="*", metavar="MODE=FILE")
    parser.add_argument("--gds", help="read with KLayout's Python module")
    parser.add_argument("--technology", help="the KLayout technology whose layer map names the label layers")
    parser.add_argument("--readback", nargs="*", metavar="CORNER_MODE=LOG")
    parser.add_argument("--blocked-layers", nargs="*", default=[f"M{n}" for n in range(1, 10)])
    arguments = parser.parse_args()
    if arguments.gds and not arguments.technology:
        parser.error("--gds needs --technology")
    report = Report()

    try:
        design, units, die, def_pins = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        report.fail("def", f"cannot read {arguments.def_file}: {error}")
        report.close()
        return 1
    if not def_pins:
        report.fail("def", f"{arguments.def_file} has no pins")
        return 1
    signals = {name: pin["direction"] for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin["direction"] for name, pin in def_pins.items() if pin["use"] != "SIGNAL"}
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"DEF {design}: {len(signals)} signal pins, {len(supplies)} supply pins, "
          f"die {micron(width, units)} x {micron(height, units)} um")

    # abstract
    try:
        macro, size, origin, lef_pins, blocked = read_lef(arguments.lef, units)
        if macro != design:
            report.fail("cell lef", f"the macro is {macro}, the DEF's design {design}")
        if size != (width, height):
            shown = f"{micron(size[0], units)} x {micron(size[1], units)}" if size else "missing"
            report.fail("outline lef", f"SIZE {shown} um, the DEF's die {micron(width, units)} x {micron(height, units)} um")
        if origin != (-die[0], -die[1]):
            report.fail("outline lef", f"ORIGIN {micron(origin[0], units)} {micron(origin[1], units)}, the die starts at "
                        f"{micron(die[0], units)} {micron(die[1], units)}")
        report.passed("cell lef", design)
        report.passed("outline lef", f"{micron(width, units)} x {micron(height, units)} um")
        compare_pins(report, "lef", {**signals, **supplies},
                     {name: pin["direction"] for name, pin in lef_pins.items()}, "no PIN")
        offset = (die[0], die[1])
        for name in sorted(set(def_pins) & set(lef_pins)):
            want = def_pins[name]["shapes"]
            have = sorted((layer, (r[0] + offset[0], r[1] + offset[1], r[2] + offset[0], r[3] + offset[1]))
                          for layer, r in lef_pins[name]["shapes"])
            if sorted({layer for layer, _ in want}) != sorted({layer for layer, _ in have}):
                report.fail("layer lef", f"{name} on {'+'.join(sorted({l for l, _ in have}))}, "
                            f"the DEF has {'+'.join(sorted({l for l, _ in want}))}")
            elif have != want:
                report.fail("position lef", f"{name} at {shapes_text(have[:2], units)}, "
                            f"the DEF has {shapes_text(want[:2], units)}")
        report.passed("layer lef", "every pin shape on the DEF's layer")
        report.passed("position lef", "every pin shape where the DEF has it")
        for layer in arguments.blocked_layers:
            rects = blocked.get(layer, [])
            if not any(r[0] <= 0 and r[1] <= 0 and r[2] >= width and r[3] >= height for r in rects):
                report.fail("obstruction lef", f"{layer} is not blocked over the whole outline")
        report.passed("obstruction lef", f"{' '.join(arguments.blocked_layers)} blocked over the whole outline")
    except (OSError, ValueError, IndexError) as error:
        report.fail("lef", f"cannot read {arguments.lef}: {error}")

    # timing models, slowest first
    medians = []
    for label, path in labelled(arguments.liberty):
        try:
            library = read_liberty(path)
            types = liberty_types(path)
        except (OSError, ValueError) as error:
            report.fail(f"liberty {label}", f"cannot read {path}: {error}")
            continue
        if design not in library["cells"]:
            report.fail(f"cell liberty {label}", f"the library has {sorted(library['cells'])}, the DEF's design is {design}")
            continue
        report.passed(f"cell liberty {label}", design)
        cell = library["cells"][design]
        compare_pins(report, f"liberty {label}", signals, liberty_bits(cell, types), "no pin")
        for name in sorted(set(supplies) - cell["supplies"]):
            report.fail(f"pins liberty {label}", f"supply {name} has no pg_pin")
        values = [min(numbers) for numbers in cell["clock_to_output"].values() if numbers]
        if not values:
            report.fail("corners", f"{label} has no clock-to-output arc")
            continue
        medians.append((label, statistics.median(values), len(values)))
    for (slow, slow_value, _), (fast, fast_value, _) in zip(medians, medians[1:]):
        if not fast_value < slow_value:
            report.fail("corners", f"the median clock-to-output is {fast_value:.1f} at {fast} against {slow_value:.1f} "
                        f"at {slow}: the faster model has the slower corner's delays")
    if len(medians) > 1:
        report.passed("corners", "median clock-to-output of the outputs " +
                      ", ".join(f"{value:.1f} at {label} ({count} pins)" for label, value, count in medians))

    # netlist
    try:
        modules, ports = read_verilog_ports(arguments.netlist, design)
        if ports is None:
            report.fail("cell netlist", f"no module {design}, only {', '.join(modules[:5])}")
        else:
            report.passed("cell netlist", design)
            compare_pins(report, "netlist", signals, ports, "no port")
    except (OSError, ValueError) as error:
        report.fail("netlist", f"cannot read {arguments.netlist}: {error}")

    # parasitics
    for label, path in labelled(arguments.spef):
        try:
            spef_design, spef_ports = read_spef_ports(path)
        except (OSError, ValueError) as error:
            report.fail(f"spef {label}", f"cannot read {path}: {error}")
            continue
        if spef_design != design:
            report.fail(f"cell spef {label}", f"*DESIGN is {spef_design}, the DEF's design {design}")
        report.passed(f"cell spef {label}", design)
        compare_pins(report, f"spef {label}", signals, spef_ports, "no *PORTS entry")

    # layout
    if arguments.gds:
        check_gds(report, arguments.gds, arguments.technology, design, units, die, def_pins)

    # pin order, against the DEF and against the committed table
    expected = format_table(design, units, die, pin_rows(units, die, def_pins))
    compare_tables(report, "table", expected, arguments.table, "the DEF")
    if arguments.reference_table:
        try:
            with open(arguments.table) as handle:
                level_table = handle.read()
            compare_tables(report, "reference", level_table, arguments.reference_table, "this level's table")
        except OSError as error:
            report.fail("reference", f"cannot read {arguments.table}: {error.strerror}")

    # constraints
    for label, path in labelled(arguments.sdc):
        try:
            check_sdc(report, label, path, set(signals))
        except OSError as error:
            report.fail(f"sdc {label}", f"cannot read {path}: {error.strerror}")

    # read back by the open timer
    for label, path in labelled(arguments.readback):
        check_readback(report, label, path)

    report.close()
    if report.failures:
        print(f"the views of {design} disagree: {report.failures} faults")
        return 1
    print(f"the views of {design} agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
