#!/usr/bin/env python3
"""usage: targets_fault.py DEF SYNTH_NETLIST SYNTH_REPORT DIR"""

import json
import os
import re
import sys

SL_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
MOVED_MACRO = "u_bank3.u_lane7.u_macro"
MOVED_PIN = "cell_data[0]"


def slvt_names():
    with open(SL_LEF) as file:
        return set(re.findall(r"^MACRO (\S+)", file.read(), re.M))


def to_slvt(text, names):
    def rename(match):
        slvt = match.group(1) + "_ASAP7_75t_SL"
        return slvt if slvt in names else match.group(0)
    return re.sub(r"\b(\w+)_ASAP7_75t_(?:R|L)\b", rename, text)


def section(text, name):
    found = re.search(r"^%s \d+ ;.*?^END %s" % (name, name), text, re.M | re.S)
    if not found:
        raise ValueError("no %s section" % name)
    return found.start(), found.end()


def bad_layout(text, names):
    notes = []

    # every cell that has an SLVT twin becomes SLVT
    start, end = section(text, "COMPONENTS")
    components = to_slvt(text[start:end], names)

    # one data macro turned
    components, count = re.subn(r"(- %s \S+ \+ \w+ \( -?\d+ -?\d+ \) )(F?)N\b" % re.escape(MOVED_MACRO),
                                lambda match: match.group(1) + ("N" if match.group(2) else "FN"), components)
    if count != 1:
        raise ValueError("no macro %s" % MOVED_MACRO)
    text = text[:start] + components + text[end:]
    notes.append("cells made SLVT where a twin exists, %s turned" % MOVED_MACRO)

    # the rows of the north half dropped, which halves the core
    rows = [(match.start(), match.end(), int(match.group(1))) for match in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*?;\n", text, re.M)]
    middle = (min(row[2] for row in rows) + max(row[2] for row in rows)) / 2
    kept = []
    last = 0
    for start, end, y in rows:
        if y > middle:
            kept.append(text[last:start])
            last = end
    text = "".join(kept) + text[last:]
    notes.append("rows above y %d dropped" % middle)

    # one west pin on the east edge
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start, end = section(text, "PINS")
    pins, count = re.subn(r"(- %s .*?\+ (?:PLACED|FIXED) \( )-?\d+" % re.escape(MOVED_PIN),
                          lambda match: match.group(1) + die.group(3), text[start:end], count=1, flags=re.S)
    if count != 1:
        raise ValueError("no pin %s" % MOVED_PIN)
    text = text[:start] + pins + text[end:]
    notes.append("%s on the east edge" % MOVED_PIN)

    # the macro's clock pin taken off the tree onto the clock port's net
    start, end = section(text, "NETS")
    nets = text[start:end]
    pin = "( %s clk )" % MOVED_MACRO
    if pin not in nets:
        raise ValueError("no clock pin on %s" % MOVED_MACRO)
    nets = nets.replace(" " + pin, "", 1)
    nets, count = re.subn(r"(^\s*- clk \( PIN clk \))", lambda match: match.group(1) + " " + pin, nets, flags=re.M)
    if count != 1:
        raise ValueError("no net on the clk port")
    text = text[:start] + nets + text[end:]
    notes.append("%s clocked from the clk port" % MOVED_MACRO)
    return text, notes


def bad_synthesis(netlist, report):
    cells = len(re.findall(r"^\s*\w+_ASAP7_75t_(?:R|L|SL) ", netlist, re.M))
    slvt = len(re.findall(r"^\s*\w+_ASAP7_75t_SL ", netlist, re.M))
    report = re.sub(r"^SLVT cells\s+\d+$", "SLVT cells           %d" % slvt, report, flags=re.M)
    report = re.sub(r"^SLVT share %\s+[\d.]+$", "SLVT share %%         %.1f" % (100.0 * slvt / cells), report, flags=re.M)
    return report


def main(arguments):
    if len(arguments) != 4:
        print(__doc__.strip())
        return 2
    layout_def, synth_netlist, synth_report, directory = arguments
    os.makedirs(directory, exist_ok=True)
    try:
        names = slvt_names()
        with open(layout_def) as file:
            layout, notes = bad_layout(file.read(), names)
        with open(synth_netlist) as file:
            netlist = to_slvt(file.read(), names)
        with open(synth_report) as file:
            report = bad_synthesis(netlist, file.read())
    except (OSError, ValueError) as error:
        print("ERROR: %s" % error)
        return 2

    # a sign-off report whose macro power is below the specified one
    signoff = json.dumps({"figures": {"ir_drop_pct": 2.0, "ir_drop_mv": 14.0, "macro_power_mw": 40.0},
                          "checks": {"ir": {"status": "pass", "items": []}, "power": {"status": "pass", "items": []}}})

    for name, text in (("bad.def", layout), ("bad_synth.v", netlist), ("bad_cells.rpt", report), ("bad_report.json", signoff)):
        with open(os.path.join(directory, name), "w") as file:
            file.write(text)
    print("%s: %s; synthesized cells made SLVT where a twin exists; 40 mW of macro power in the sign-off report"
          % (directory, "; ".join(notes)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
