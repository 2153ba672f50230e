#!/usr/bin/env python3
"""usage: eco_frozen.py PATCH REMOVED OUT.toml

Writes the frozen exceptions of the ECO level for its sign-off configuration: the new flops of PATCH,
which are new sinks of the clock tree, and the base cells that the patch stage swept (REMOVED, one name a
line). The configuration gives the reason."""

import sys


def main(arguments):
    if len(arguments) != 3:
        print(__doc__.strip())
        return 2
    flops = []
    with open(arguments[0]) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "clock":
                flops.append(words[1].strip("{}"))
    with open(arguments[1]) as file:
        removed = [line.strip() for line in file if line.strip()]
    if not flops:
        print("eco_frozen: %s names no new flop" % arguments[0])
        return 1
    names = sorted(set(flops)) + sorted(set(removed))
    if any("'" in name for name in names):
        print("eco_frozen: a name holds a quote")
        return 1
    with open(arguments[2], "w") as file:
        file.write("# written by scripts/eco_frozen.py: %d new flops, then %d base cells swept as dead\n"
                   % (len(set(flops)), len(set(removed))))
        file.write("[frozen]\nexcept = [\n")
        for name in names:
            file.write("  '%s',\n" % name)
        file.write("]\n")
    print("eco_frozen: %d new flops and %d swept cells" % (len(set(flops)), len(set(removed))))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
