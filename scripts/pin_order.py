#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ["west", "north", "east", "south", "area"]

# DEF orientations as (x, y) -> (x', y') about the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place(rect, point, orientation):
    x0, y0 = ORIENTATIONS[orientation](rect[0], rect[1])
    x1, y1 = ORIENTATIONS[orientation](rect[2], rect[3])
    return (min(x0, x1) + point[0], min(y0, y1) + point[1], max(x0, x1) + point[0], max(y0, y1) + point[1])


def read_def(path):
    """Design name, units, die box and pins of a DEF; pins map to {direction, use, shapes}."""
    design = None
    units = None
    die = None
    pins = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                text = []
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                pins = parse_pins("".join(text))
                break
    if design is None or units is None or die is None:
        raise ValueError(f"{path}: no DESIGN, UNITS or DIEAREA before the pins")
    return design, units, die, pins


def parse_pins(text):
    pins = {}
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"layers": [], "point": None, "orientation": "N"})
            if word == "LAYER":
                layer = words[index + 1]
                numbers = []
                inside = False
                index += 2
                while len(numbers) < 4:
                    if words[index] in ("(", ")"):
                        inside = words[index] == "("
                    elif inside:
                        numbers.append(int(words[index]))
                    index += 1
                ports[-1]["layers"].append((layer, tuple(numbers)))
                continue
            if word in ("FIXED", "PLACED", "COVER"):
                ports[-1]["point"] = (int(words[index + 2]), int(words[index + 3]))
                ports[-1]["orientation"] = words[index + 5]
                index += 6
                continue
            index += 1
        for port in ports:
            if port["point"] is None:
                raise ValueError(f"pin {name} has a shape that is not placed")
            for layer, rect in port["layers"]:
                pin["shapes"].append((layer, place(rect, port["point"], port["orientation"])))
        pin["shapes"].sort()
        pins[name] = pin
    return pins


def edge_of(shapes, die):
    x0 = min(rect[0] for _, rect in shapes)
    y0 = min(rect[1] for _, rect in shapes)
    x1 = max(rect[2] for _, rect in shapes)
    y1 = max(rect[3] for _, rect in shapes)
    touches = [x0 == die[0], y1 == die[3], x1 == die[2], y0 == die[1]]
    if touches.count(True) != 1:
        return "area"
    return EDGES[touches.index(True)]


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_rows(units, die, pins):
    """Rows of the table: a signal pin's shapes as one row, each shape of a supply pin as a row of its own."""
    rows = []
    for name, pin in pins.items():
        groups = [pin["shapes"]] if pin["use"] == "SIGNAL" else [[shape] for shape in pin["shapes"]]
        for shapes in groups:
            x0 = min(rect[0] for _, rect in shapes)
            y0 = min(rect[1] for _, rect in shapes)
            x1 = max(rect[2] for _, rect in shapes)
            y1 = max(rect[3] for _, rect in shapes)
            rows.append({
                "edge": edge_of(shapes, die),
                "pin": name,
                "direction": pin["direction"].lower(),
                "layer": "+".join(sorted({layer for layer, _ in shapes})),
                "x": (x0 + x1) / 2 / units,
                "y": (y0 + y1) / 2 / units,
                "width": (x1 - x0) / units,
                "height": (y1 - y0) / units,
            })

    # west and east run south to north, north and south west to east
    def along(row):
        position = row["y"] if row["edge"] in ("west", "east") else row["x"]
        return (EDGES.index(row["edge"]), position, bit_key(row["pin"]))

    rows.sort(key=along)
    order = {}
    for row in rows:
        order[row["edge"]] = order.get(row["edge"], 0) + 1
        row["order"] = order[row["edge"]]
    return rows


def format_table(design, units, die, rows):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    name_width = max(len(row["pin"]) for row in rows)
    lines = [
        f"# generated by scripts/pin_order.py from the final DEF of {design}; do not edit",
        f"# die {width:.3f} x {height:.3f} um, origin at its south-west corner; x and y are the centre of the pin shape in um",
        f"# {'edge':<5} {'order':>5}  {'pin':<{name_width}}  {'direction':<9} {'layer':<5} {'x':>9} {'y':>9} {'width':>7} {'height':>8}",
    ]
    for row in rows:
        lines.append(f"  {row['edge']:<5} {row['order']:>5}  {row['pin']:<{name_width}}  {row['direction']:<9} "
                     f"{row['layer']:<5} {row['x']:>9.3f} {row['y']:>9.3f} {row['width']:>7.3f} {row['height']:>8.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the pin order table of a block from its DEF.")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    design, units, die, pins = read_def(arguments.def_file)
    if not pins:
        sys.exit(f"{arguments.def_file}: no pins")
    sys.stdout.write(format_table(design, units, die, pin_rows(units, die, pins)))


if __name__ == "__main__":
    main()
