#!/usr/bin/env python3
"""usage: eco_design.py DESIGN.json SOURCE_DIR OUT.json

Writes the design file of the ECO level: every file or folder that DESIGN.json names and that has a
patched copy under SOURCE_DIR is named by that copy."""

import json
import os
import sys


def patched(value, source):
    if isinstance(value, str):
        copy = os.path.join(source, value)
        return copy if value and os.path.exists(copy) else value
    if isinstance(value, list):
        return [patched(item, source) for item in value]
    if isinstance(value, dict):
        return {key: patched(item, source) for key, item in value.items()}
    return value


def main(arguments):
    if len(arguments) != 3:
        print(__doc__.strip())
        return 2
    with open(arguments[0]) as file:
        design = json.load(file)
    eco = patched(design, arguments[1])
    if eco["files"] == design["files"]:
        print("eco_design: no RTL file of %s has a copy under %s" % (arguments[0], arguments[1]))
        return 1
    with open(arguments[2], "w") as file:
        json.dump(eco, file, indent=2)
        file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
