#!/usr/bin/env python3
"""usage: eco_place_fault.py IN.def OUT.def MACRO DX_UM

Writes the small bad layout of the same-place check: the header, die and pins of IN.def and its macros,
with MACRO moved east by DX_UM microns. Rows, cells, nets and wires are left out."""

import re
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main(arguments):
    if len(arguments) != 4:
        print(__doc__.strip())
        return 2
    source, target, moved_macro, shift = arguments
    with open(source) as file:
        lines = file.read().split("\n")

    scale = next(float(line.split()[3]) for line in lines if line.startswith("UNITS"))
    header = [line for line in lines if line.split(" ", 1)[0] in HEADER]
    start = lines.index(next(line for line in lines if line.startswith("PINS ")))
    pins = lines[start:lines.index("END PINS", start) + 1]

    # macros are the components that the floorplan fixes
    macros = []
    moved = 0
    start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    for line in lines[start + 1:lines.index("END COMPONENTS", start)]:
        match = re.match(r"\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+) ;", line)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        if name == moved_macro:
            x = str(int(x) + round(float(shift) * scale))
            moved += 1
        macros.append("    - %s %s + FIXED ( %s %s ) %s ;" % (name, master, x, y, orientation))
    if moved != 1:
        print("eco_place_fault: no fixed macro %s in %s" % (moved_macro, source))
        return 1

    with open(target, "w") as file:
        file.write("# written by scripts/eco_place_fault.py from the base level's final DEF, with %s moved %s um east\n"
                   % (moved_macro, shift))
        file.write("\n".join(header) + "\n")
        file.write("COMPONENTS %d ;\n%s\nEND COMPONENTS\n" % (len(macros), "\n".join(macros)))
        file.write("\n".join(pins) + "\nEND DESIGN\n")
    print("eco_place_fault: %d macros and %d pins, %s moved" % (len(macros), len(pins), moved_macro))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
