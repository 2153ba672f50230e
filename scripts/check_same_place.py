#!/usr/bin/env python3
"""usage: check_same_place.py BASE.def ECO.def --lef LEF...

Passes when both layouts have the same die, the same macros at the same places and orientations, and the
same pins with the same shapes at the same places. The macros are the components whose LEF class is BLOCK."""

import re
import sys


def block_masters(paths):
    masters = set()
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    masters.add(macro)
    return masters


PLACE = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_def(path, masters):
    """Die box, macros and pins of a DEF, in microns."""
    scale = None
    die = None
    macros = {}
    pins = {}
    section = None
    entry = ""

    def microns(values):
        return tuple(round(int(value) * scale, 4) for value in values)

    def place(text):
        found = PLACE.search(text)
        return None if found is None else microns(found.group(1, 2)) + (found.group(3),)

    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = 1.0 / float(words[3])
                elif words[0] == "DIEAREA":
                    die = microns(re.findall(r"-?\d+", line))
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            entry += " " + line.strip()
            if not entry.endswith(";"):
                continue
            fields = entry.split()
            text = entry
            entry = ""
            if section == "COMPONENTS" and len(fields) > 2 and fields[2] in masters:
                macros[fields[1]] = (fields[2], place(text))
            elif section == "PINS":
                shapes = tuple((layer,) + microns(box) for layer, *box in SHAPE.findall(text))
                pins[fields[1]] = (shapes, place(text))
    if scale is None or die is None:
        raise ValueError("%s has no UNITS or DIEAREA" % path)
    return die, macros, pins


def describe(macro):
    if macro is None:
        return "missing"
    master, place = macro
    if place is None:
        return "%s without a place" % master
    return "%s at (%.3f, %.3f) %s" % ((master,) + place)


def main(arguments):
    if len(arguments) < 4 or arguments[2] != "--lef":
        print(__doc__.strip())
        return 2
    masters = block_masters(arguments[3:])
    if not masters:
        print("FAIL the LEF files name no block")
        return 1
    try:
        base = read_def(arguments[0], masters)
        eco = read_def(arguments[1], masters)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1

    failures = []
    if base[0] != eco[0]:
        failures.append("die: %s in the base, %s in the ECO" % (base[0], eco[0]))
    for name in sorted(base[1].keys() | eco[1].keys()):
        if base[1].get(name) != eco[1].get(name):
            failures.append("macro %s: %s in the base, %s in the ECO" % (name, describe(base[1].get(name)), describe(eco[1].get(name))))
    for name in sorted(base[2].keys() | eco[2].keys()):
        if base[2].get(name) != eco[2].get(name):
            failures.append("pin %s: %s in the base, %s in the ECO" % (name, base[2].get(name), eco[2].get(name)))
    if not base[1] or not base[2]:
        failures.append("the base layout has %d macros and %d pins" % (len(base[1]), len(base[2])))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("SAME PLACE FAIL: %d differences" % len(failures))
        return 1
    print("SAME PLACE PASS: die, %d macros and %d pins at the same places" % (len(base[1]), len(base[2])))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
