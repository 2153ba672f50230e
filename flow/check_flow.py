#!/usr/bin/env python3
"""usage: check_flow.py [--design NAME] [--without FIGURE] SUMMARY... PENDING

Holds the figures of a routed layout, read from its route summaries, to the open items of sign-off.
The ECO level routes incrementally and has no global route of its own, so it goes --without overflow."""

import fnmatch
import math
import re
import sys


# figure, the sign-off item that a pending row must name to cover a miss, and the sense of a miss:
# -1 where a lower value is worse, +1 where a higher one is. Overflow has no item of sign-off.
FIGURES = [
    ("setup", "setup_slack_ps", "slack:setup/func/SS", -1),
    ("hold", "hold_slack_ps", "slack:hold/func/FF", -1),
    ("shift_setup", "shift_setup_slack_ps", "slack:setup/shift/SS", -1),
    ("shift_hold", "shift_hold_slack_ps", "slack:hold/shift/FF", -1),
    ("router", "router_violations", "routing:rules/*", +1),
    ("unrouted", "unrouted_nets", "routing:opens", +1),
    ("overflow", "overflow", None, +1),
]

# a row's figure leads its text, as in "-126.1 ps at SS ..." or "1,130 violations ..."
LEADING_FIGURE = re.compile(r"^([-+]?(?:\d{1,3}(?:,\d{3})+|\d+)(?:\.\d+)?)(?![\d,.])")


def read_summary(paths):
    figures = {}
    for path in paths:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
                if fields[0] in figures:
                    raise ValueError("%s:%d: %s is given twice" % (path, number, fields[0]))
                value = float(fields[1])
                if not math.isfinite(value):
                    raise ValueError("%s:%d: %s is %s" % (path, number, fields[0], fields[1]))
                figures[fields[0]] = value
    return figures


def read_pending(path):
    rows = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line and not line.startswith("#"):
                fields = line.split(None, 1)
                rows.append((fields[0], fields[1] if len(fields) > 1 else ""))
    return rows


def row_figure(text):
    match = LEADING_FIGURE.match(text)
    return float(match.group(1).replace(",", "")) if match else None


# A row covers a figure only where its key names the figure's own item: NAME:CHECK:ITEM, with * in NAME
# and ITEM. A row of the whole check, or one whose item takes in the items of other figures too, records
# one figure for several and covers none of them.
def matching_rows(design, rows, item):
    check, _, wanted = item.partition(":")
    found = []
    for key, text in rows:
        parts = key.split(":", 2)
        if len(parts) != 3 or not fnmatch.fnmatchcase(design, parts[0]) or parts[1] != check:
            continue
        if not fnmatch.fnmatchcase(wanted, parts[2]):
            continue
        others = [entry[2] for entry in FIGURES if entry[2] and entry[2] != item
                  and entry[2].partition(":")[0] == check and fnmatch.fnmatchcase(entry[2].partition(":")[2], parts[2])]
        found.append((key, text, others))
    return found


def judge(name, figure, value, item, sense, design, rows):
    rows = matching_rows(design, rows, item) if item else []
    if not rows:
        return False, "FAIL %s: %s %g, and no open item lists it" % (name, figure, value)
    reasons = []
    for key, text, others in rows:
        listed = row_figure(text)
        if others:
            reasons.append("%s also takes in %s" % (key, ", ".join(others)))
        elif listed is None:
            reasons.append("%s records no figure at the start of its text" % key)
        elif (value - listed) * sense > 0:
            reasons.append("worse than %g, listed as %s" % (listed, key))
        else:
            return True, "PASS %s: %s %g, listed as %s at %g" % (name, figure, value, key, listed)
    return False, "FAIL %s: %s %g, %s" % (name, figure, value, "; ".join(reasons))


def main(arguments):
    design = "suriname_tm"
    without = set()
    plain = []
    words = list(arguments)
    while words:
        word = words.pop(0)
        if word in ("--design", "--without") and words:
            if word == "--design":
                design = words.pop(0)
            else:
                without.add(words.pop(0))
        else:
            plain.append(word)
    if len(plain) < 2 or without - set(entry[0] for entry in FIGURES):
        print(__doc__.strip())
        return 2
    try:
        figures = read_summary(plain[:-1])
        rows = read_pending(plain[-1])
    except (OSError, ValueError) as error:
        print("FAIL reports: %s" % error)
        return 1
    failed = []
    for name, figure, item, sense in FIGURES:
        if name in without:
            print("SKIP %s: left out by --without" % name)
            continue
        if figure not in figures:
            print("FAIL %s: %s is not in the reports" % (name, figure))
            failed.append(name)
            continue
        value = figures[figure]
        if value * sense <= 0:
            print("PASS %s: %s %g" % (name, figure, value))
            continue
        passed, line = judge(name, figure, value, item, sense, design, rows)
        print(line)
        if not passed:
            failed.append(name)
    if failed:
        print("flow check: %d failed (%s)" % (len(failed), ", ".join(failed)))
        return 1
    print("flow check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
