#!/usr/bin/env python3
# Writes the centres of the spare clusters that a release placed by the control units, from its
# final DEF, as a Tcl list for flow/spares.tcl. The clusters of the coarse grid are the ones
# nearest to its points; the rest sat by the control units.
import argparse
import collections
import math
import re
import sys

COMPONENT = re.compile(r"^\s*- (spare_(\d+)_\w+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--columns", type=int, default=14)
    parser.add_argument("--rows", type=int, default=5)
    parser.add_argument("--release", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read().splitlines()
    units = float(next(re.search(r"UNITS DISTANCE MICRONS (\d+)", line).group(1) for line in text if "UNITS DISTANCE" in line))
    cells = collections.defaultdict(list)
    rows = []
    for line in text:
        match = ROW.match(line)
        if match:
            x, y, sites, step = map(int, match.groups())
            rows.append((x, y, x + sites * step))
        match = COMPONENT.match(line)
        if match:
            cells[int(match.group(2))].append((int(match.group(4)), int(match.group(5))))
    if not rows or not cells:
        sys.exit(f"spare_table: no rows or no spare cells in {arguments.def_file}")
    row_height = sorted({y for _, y, _ in rows})[1] - min(y for _, y, _ in rows)
    x0, y0 = min(r[0] for r in rows), min(r[1] for r in rows)
    x1, y1 = max(r[2] for r in rows), max(r[1] for r in rows) + row_height

    centres = {index: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for index, points in cells.items()}
    step_x = (x1 - x0) / arguments.columns
    step_y = (y1 - y0) / arguments.rows
    coarse = set()
    for row in range(arguments.rows):
        for column in range(arguments.columns):
            point = (x0 + (column + 0.5) * step_x, y0 + (row + 0.5) * step_y)
            nearest = min((index for index in centres if index not in coarse),
                          key=lambda index: math.dist(point, centres[index]))
            coarse.add(nearest)
    control = sorted(index for index in centres if index not in coarse)

    print(f"# Written by flow/spare_table.py from the DEF of release {arguments.release}: centres in microns")
    print(f"# of its {len(control)} spare clusters by the control units, beside the {len(coarse)} of the coarse grid.")
    print("set spare_control_centres {")
    for index in control:
        x, y = centres[index]
        print(f"    {{{x / units:.3f} {y / units:.3f}}}")
    print("}")


if __name__ == "__main__":
    main()
