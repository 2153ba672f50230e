#!/usr/bin/env python3
"""usage: bumps.py LAYOUT.def [--vsrc NET VOLTS]

Prints the [power] sources of the sign-off configuration: points on the M9 straps under each bump.
With --vsrc, prints the same points of one supply as voltage sources for the power grid analysis."""

import re
import sys

# bumps of each supply on a 50 um grid, the two grids offset by half a pitch, pads 16 um square.
# A pad meets every strap of its supply that it covers along its whole height, so each such strap
# gets a feed point every 2 um under the pad.
PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 2.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def straps(text, units):
    """M9 straps of each supply as (x, y0, y1) in um."""
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    net = None
    for line in section.split("\n"):
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if match and net:
            x = int(match.group(2)) / units
            y0 = int(match.group(3)) / units
            y1 = y0 if match.group(5) == "*" else int(match.group(5)) / units
            found.setdefault(net, []).append((x, min(y0, y1), max(y0, y1)))
    return found


def points_of(net, found, die):
    points = []
    y = FIRST[net][1]
    while y < die[3]:
        x = FIRST[net][0]
        while x < die[2]:
            for strap_x, y0, y1 in found[net]:
                if abs(strap_x - x) > PAD_UM / 2:
                    continue
                steps = int(round(PAD_UM / POINT_STEP_UM))
                for step in range(steps + 1):
                    point_y = y - PAD_UM / 2 + step * POINT_STEP_UM
                    if y0 <= point_y <= y1:
                        points.append((strap_x, point_y))
            x += PITCH_UM
        y += PITCH_UM
    return sorted(points)


def main(arguments):
    if len(arguments) not in (1, 4) or (len(arguments) == 4 and arguments[1] != "--vsrc"):
        print(__doc__.strip())
        return 2
    with open(arguments[0]) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    found = straps(text, units)
    nets = [arguments[2]] if len(arguments) == 4 else ["VDD", "VSS"]
    for net in nets:
        if net not in found or not points_of(net, found, die):
            print("bumps: no M9 strap of %s lies under a bump" % net, file=sys.stderr)
            return 1
    if len(arguments) == 4:
        # a source a point, as wide as the strap
        for x, y in points_of(nets[0], found, die):
            print("%.3f, %.3f, 1.6, %s" % (x, y, arguments[3]))
        return 0
    print("[power]")
    for net in nets:
        entries = ", ".join('["M9", %.3f, %.3f]' % point for point in points_of(net, found, die))
        print("sources.%s = [%s]" % (net, entries))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
