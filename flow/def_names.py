#!/usr/bin/env python3
"""usage: def_names.py IN.def OUT.def

Writes the layout's DEF with the brackets of flattened instance and net names escaped (u_a.q\\[3\\]$_DFF_P_),
as OpenROAD names them when it reads the netlist. Port bits (cell_data[3]) are bus bits and stay plain.
A reader that takes the plain form as a bus bit cannot match these names to the parasitics it writes."""

import re
import sys

UNESCAPED = re.compile(r"(?<!\\)([\[\]])")


def escape(name):
    return UNESCAPED.sub(r"\\\1", name)


def main(arguments):
    if len(arguments) != 2:
        print(__doc__.strip())
        return 2
    with open(arguments[0]) as file:
        lines = file.read().split("\n")

    ports = set()
    section = None
    for line in lines:
        head = line.split(" ", 1)[0]
        if head in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
            section = head
        elif head == "END":
            section = None
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if match:
                ports.add(match.group(2))

    renamed = 0
    section = None
    out = []
    for line in lines:
        head = line.split(" ", 1)[0]
        if head in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
            section = head
        elif head == "END":
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"(\s*- )(\S+)( .*)", line)
            if match and UNESCAPED.search(match.group(2)):
                line = match.group(1) + escape(match.group(2)) + match.group(3)
                renamed += 1
        elif section in ("NETS", "SPECIALNETS"):
            match = re.match(r"(\s*- )(\S+)(.*)", line)
            if match and match.group(2) not in ports and UNESCAPED.search(match.group(2)):
                line = match.group(1) + escape(match.group(2)) + match.group(3)
                renamed += 1
            # instance names in the connections; the pin names are the masters' own
            line = re.sub(r"\( (\S+) (\S+) \)",
                          lambda found: found.group(0) if found.group(1) in ("PIN", "*")
                          else "( %s %s )" % (escape(found.group(1)), found.group(2)), line)
        out.append(line)

    with open(arguments[1], "w") as file:
        file.write("\n".join(out))
    print("def_names: %d instance and net names escaped, %d port nets kept" % (renamed, len(ports)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
