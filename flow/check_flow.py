#!/usr/bin/env python3
"""usage: check_flow.py [--design NAME] [--without FIGURE] SUMMARY... PENDING

Holds the figures of a routed layout, read from its route summaries, to the open items of sign-off.
The ECO level routes incrementally and has no global route of its own, so it goes --without overflow."""

import fnmatch
import sys


# figure, the pending keys that may cover a miss, and what counts as a miss
FIGURES = [
    ("setup", "setup_slack_ps", ["slack:setup/func/SS"], lambda value: value < 0),
    ("hold", "hold_slack_ps", ["slack:hold/func/FF"], lambda value: value < 0),
    ("router", "router_violations", ["routing:rules/*"], lambda value: value > 0),
    ("unrouted", "unrouted_nets", ["routing:opens"], lambda value: value > 0),
    ("overflow", "overflow", [], lambda value: value > 0),
]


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
                figures[fields[0]] = float(fields[1])
    return figures


def read_pending(path):
    keys = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def covered(design, keys, wanted):
    for key in keys:
        name, _, rest = key.partition(":")
        if not fnmatch.fnmatchcase(design, name):
            continue
        for target in wanted:
            check = target.split(":")[0]
            if rest == check or fnmatch.fnmatchcase(target, rest) or fnmatch.fnmatchcase(rest, target):
                return key
    return None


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
        keys = read_pending(plain[-1])
    except (OSError, ValueError) as error:
        print("FAIL reports: %s" % error)
        return 1
    failed = []
    for name, figure, wanted, missed in FIGURES:
        if name in without:
            print("SKIP %s: left out by --without" % name)
            continue
        if figure not in figures:
            print("FAIL %s: %s is not in the reports" % (name, figure))
            failed.append(name)
            continue
        value = figures[figure]
        if not missed(value):
            print("PASS %s: %s %g" % (name, figure, value))
            continue
        key = covered(design, keys, wanted)
        if key:
            print("PASS %s: %s %g, listed as %s" % (name, figure, value, key))
        else:
            print("FAIL %s: %s %g, and no open item lists it" % (name, figure, value))
            failed.append(name)
    if failed:
        print("flow check: %d failed (%s)" % (len(failed), ", ".join(failed)))
        return 1
    print("flow check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
