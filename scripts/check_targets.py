#!/usr/bin/env python3
"""usage: check_targets.py DEF FLOORPLAN_DEF SYNTH_NETLIST SYNTH_REPORT SIGNOFF_REPORT DIR"""

import json
import os
import re
import subprocess
import sys

import scan_chains

UTILIZATION_PCT = 63.0
UTILIZATION_WINDOW = 1.0
SLVT_MAX_PCT = 35.0
MACRO_LEAD_MAX_PS = 70.0
MACRO_POWER_MW = {"fakeram_256x64": 1.5, "fakeram7_256x32": 0.8}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
LEFS = [os.path.join(KIT, name) for name in
        ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")] +
        ["%s.lef" % macro for macro in MACRO_POWER_MW]]


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed.append(name)

    def note(self, name, detail):
        print("INFO %s: %s" % (name, detail))


def lef_sizes():
    sizes = {}
    for path in LEFS:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_figures(path):
    figures = {"register": [], "macro": {}, "port_register": {"clk": [], "hclk": []}}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "register":
                figures["register"].append(float(fields[2]))
            elif fields[0] == "macro":
                figures["macro"][fields[1]] = float(fields[2])
            elif fields[0] == "port_register":
                figures["port_register"][fields[1]].append(float(fields[3]))
            elif fields[0] == "parasitics":
                figures["parasitics"] = fields[1]
            else:
                figures[fields[0]] = float(fields[1])
    return figures


def synthesis_report(path):
    with open(path) as file:
        text = file.read()
    fields = {}
    for name in ("standard cells", "SLVT cells", "SLVT share %"):
        found = re.search(r"^%s\s+([\d.]+)$" % re.escape(name), text, re.M)
        if not found:
            raise ValueError("no '%s' line in %s" % (name, path))
        fields[name] = float(found.group(1))
    return fields


def check_utilization(report, synthesized, sizes, figures):
    cell_area = sum(sizes[master] for master, _ in synthesized.values() if master not in MACRO_POWER_MW)
    value = 100.0 * (cell_area + figures["macro_area_um2"]) / figures["core_area_um2"]
    report.check("utilization", abs(value - UTILIZATION_PCT) <= UTILIZATION_WINDOW,
                 "%.2f%%: %.0f um2 of synthesized cells and %.0f um2 of macros in a %.0f um2 core, target %.0f%% within %.0f point"
                 % (value, cell_area, figures["macro_area_um2"], figures["core_area_um2"], UTILIZATION_PCT, UTILIZATION_WINDOW))


def check_slvt(report, synthesized, synthesis, figures):
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, _ in synthesized.values():
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells
    agrees = cells == synthesis["standard cells"] and counts["SL"] == synthesis["SLVT cells"]
    report.check("SLVT share in synthesis", agrees and share <= SLVT_MAX_PCT,
                 "%.1f%% (%d of %d cells), the synthesis report gives %.1f%% (%d of %d), at most %.0f%%" %
                 (share, counts["SL"], cells, synthesis["SLVT share %"], synthesis["SLVT cells"],
                  synthesis["standard cells"], SLVT_MAX_PCT))

    cells = figures["cells_R"] + figures["cells_L"] + figures["cells_SL"]
    share = 100.0 * figures["cells_SL"] / cells
    report.check("SLVT share in layout", share <= SLVT_MAX_PCT, "%.1f%% (%d of %d cells, no taps or fill), at most %.0f%%" %
                 (share, figures["cells_SL"], cells, SLVT_MAX_PCT))


def spread(values):
    return "%d pins, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" % (
        len(values), min(values), max(values), sum(values) / len(values), max(values) - min(values))


def check_clocks(report, figures):
    if not figures["register"] or not figures["macro"]:
        report.check("macro clock", False, "no clock tree: clk drives %d pins at its port, %d registers and %d macros timed" %
                     (figures["clock_port_loads"], len(figures["register"]), len(figures["macro"])))
        return
    registers = figures["register"]
    mean = sum(registers) / len(registers)
    leads = {pin: mean - arrival for pin, arrival in figures["macro"].items()}
    earliest = max(leads, key=leads.get)
    latest = min(leads, key=leads.get)
    report.note("register tree", "clk at SS, %s parasitics, %s" % (figures["parasitics"], spread(registers)))
    for clock, values in figures["port_register"].items():
        if values:
            report.note("port registers", "%s, %s" % (clock, spread(values)))
    report.note("macro clock pins", "clk, %s" % spread(list(figures["macro"].values())))

    # only the lead has a limit, and a late macro shows in the timing of the paths from and to it
    report.note("macro lag", "%s is %.1f ps behind the register mean, the latest register %.1f ps" %
                (latest, -leads[latest], max(registers) - mean))
    report.check("macro clock", leads[earliest] <= MACRO_LEAD_MAX_PS,
                 "%d macros lead the register mean by %.1f to %.1f ps (%s), at most %.0f ps"
                 % (len(leads), leads[latest], leads[earliest], earliest, MACRO_LEAD_MAX_PS))


def check_floorplan(report, layout_def, floorplan_def, directory):
    log = os.path.join(directory, "floorplan.log")
    with open(log, "w") as file:
        subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_floorplan.py"),
                        floorplan_def, layout_def, "flow"] + LEFS, stdout=file, stderr=subprocess.STDOUT)
    with open(log) as file:
        text = file.read()
    for name, label in (("pins", "pin sides and lane order"), ("macros", "macro placement and orientation")):
        found = re.search(r"^(PASS|FAIL) %s: (.*)$" % name, text, re.M)
        if found:
            report.check(label, found.group(1) == "PASS", "%s (floorplan check)" % found.group(2))
        else:
            report.check(label, False, "the floorplan check gave no result, see %s" % log)


def check_ir(report, path, synthesized):
    counts = {}
    for master, _ in synthesized.values():
        if master in MACRO_POWER_MW:
            counts[master] = counts.get(master, 0) + 1
    specified = sum(MACRO_POWER_MW[master] * count for master, count in counts.items())
    per_macro = ", ".join("%d x %.1f mW (%s)" % (count, MACRO_POWER_MW[master], master) for master, count in sorted(counts.items()))
    try:
        with open(path) as file:
            run = json.load(file)
        figures = run["figures"]
        drop = "%.2f%% (%.1f mV) on the worst net" % (figures["ir_drop_pct"], figures["ir_drop_mv"])
        liberty = float(figures["macro_power_mw"])
        nets = ["%s %s" % (item["name"], item["text"]) for item in run["checks"]["ir"]["items"] if item["name"].startswith("drop/")]
        status = "ir %s, power %s" % (run["checks"]["ir"]["status"], run["checks"]["power"]["status"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.check("IR note", False, "no IR and macro power figures in %s (%s)" % (path, error))
        return
    for net in nets:
        report.note("IR drop", net)

    # the sign-off drop bounds the specification's only while its macro power is at least the specified one
    report.check("IR note", liberty >= specified,
                 "sign-off run (%s): %s, with %.1f mW of Liberty macro power (%.2f mW per macro); the specification takes %.1f mW: %s"
                 % (status, drop, liberty, liberty / sum(counts.values()), specified, per_macro))


def main(arguments):
    if len(arguments) != 6:
        print(__doc__.strip())
        return 2
    layout_def, floorplan_def, synth_netlist, synth_report, signoff_report, directory = arguments
    os.makedirs(directory, exist_ok=True)
    figures_path = os.path.join(directory, "figures.txt")
    log_path = os.path.join(directory, "openroad.log")
    try:
        if os.path.exists(figures_path):
            os.remove(figures_path)
        environment = dict(os.environ, CHECK_DEF=layout_def, CHECK_FIGURES=figures_path,
                           CHECK_SDC=os.environ.get("CHECK_SDC", "constraints/func.sdc"))
        threads = os.environ.get("CHECK_THREADS", "4")
        with open(log_path, "w") as log:
            run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", threads,
                                  os.path.join(os.path.dirname(__file__), "check_targets.tcl")],
                                 env=environment, stdout=log, stderr=subprocess.STDOUT)
        if run.returncode != 0:
            raise ValueError("the timing session failed, see %s" % log_path)
        figures = read_figures(figures_path)
        if "complete" not in figures:
            raise ValueError("the timing session stopped early, see %s" % log_path)
        sizes = lef_sizes()
        synthesized = scan_chains.read_netlist(synth_netlist)
        synthesis = synthesis_report(synth_report)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("ERROR: %s" % error)
        return 2

    report = Report()
    check_utilization(report, synthesized, sizes, figures)
    check_slvt(report, synthesized, synthesis, figures)
    check_clocks(report, figures)
    check_floorplan(report, layout_def, floorplan_def, directory)
    check_ir(report, signoff_report, synthesized)
    if report.failed:
        print("target check: %d failed (%s)" % (len(report.failed), ", ".join(report.failed)))
        return 1
    print("target check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
