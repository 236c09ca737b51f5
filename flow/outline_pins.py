#!/usr/bin/env python3
import re
import sys

ROW = re.compile(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$")


def main(source, target):
    lines = open(source).read().splitlines()
    header = []
    rows = {}
    pins = []
    macros = []
    in_pins = False
    in_components = False
    for line in lines:
        if in_components:
            if line.startswith("END COMPONENTS"):
                in_components = False
            elif re.match(r"^\s*- \S+ fake\w+ \+ (FIXED|PLACED) ", line):
                macros.append(line)
            continue
        if in_pins:
            pins.append(line)
            if line.startswith("END PINS"):
                in_pins = False
            continue
        if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA")):
            header.append(line)
        elif line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                sys.exit(f"outline_pins: unread row: {line}")
            site, x, y, orient, count, step = match.groups()
            x, y, count, step = int(x), int(y), int(count), int(step)
            low, high, _, _ = rows.get(y, (x, x + count * step, orient, site))
            rows[y] = (min(low, x), max(high, x + count * step), orient, site)
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("PINS "):
            in_pins = True
            pins.append(line)
    if len(header) != 6 or not rows or not macros or not pins or not pins[-1].startswith("END PINS"):
        sys.exit("outline_pins: the DEF has no complete header, rows, macros or PINS section")
    steps = {int(m.group(6)) for m in map(ROW.match, (l for l in lines if l.startswith("ROW ")))}
    if len(steps) != 1:
        sys.exit("outline_pins: rows of more than one site width")
    step = steps.pop()
    out = header[:]
    for index, y in enumerate(sorted(rows)):
        low, high, orient, site = rows[y]
        out.append(f"ROW CORE_ROW_{index} {site} {low} {y} {orient} DO {(high - low) // step} BY 1 STEP {step} 0 ;")
    # The macros come along, since sign-off reads the start as a netlist and wants cells in it.
    out.append(f"COMPONENTS {len(macros)} ;")
    out += macros
    out.append("END COMPONENTS")
    out += pins
    out.append("END DESIGN")
    with open(target, "w") as file:
        file.write("\n".join(out) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: outline_pins.py LAYOUT.def OUT.def")
    main(sys.argv[1], sys.argv[2])
