#!/usr/bin/env python3

import re
import sys

# M8 LINES
# Centres as a share of the die height plus an offset in um, from the south edge.
CROSSINGS = {
    "VDD": [(0.25, 0.0), (0.75, 0.0)],
    "VSS": [(0.25, 4.0), (0.75, 4.0)],
}
# Every line is taken 2 um north, the worst place that its tolerance allows, which leaves the
# longest strap runs toward the south edge.
SHIFT_UM = 2.0
STRAP_LAYER = "M7"


def read_def(path):
    units = None
    die_height = None
    straps = {net: set() for net in CROSSINGS}
    net = None
    in_special = False
    with open(path) as lines:
        for line in lines:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if die_height is None:
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    die_height = int(found.group(4)) - int(found.group(2))
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                found = re.search(r"%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % STRAP_LAYER, line)
                if found and net in straps:
                    x1, y1, x2, y2 = (int(value) for value in found.groups())
                    if x1 == x2:
                        straps[net].add((x1, min(y1, y2), max(y1, y2)))
    return units, die_height, straps


def main():
    units, die_height, straps = read_def(sys.argv[1])
    height = die_height / units
    print("[power]")
    for net, crossings in CROSSINGS.items():
        points = []
        for share, offset in crossings:
            y = round(share * height + offset + SHIFT_UM, 3)
            for x, bottom, top in sorted(straps[net]):
                if bottom / units <= y <= top / units:
                    points.append('["%s", %.3f, %.3f]' % (STRAP_LAYER, x / units, y))
        if not points:
            sys.exit("no %s strap on %s crosses the feed lines" % (net, STRAP_LAYER))
        print("sources.%s = [" % net)
        print(",\n".join("    " + point for point in points))
        print("]")


if __name__ == "__main__":
    main()
