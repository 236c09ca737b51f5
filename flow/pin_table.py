#!/usr/bin/env python3
# Writes the signal pins of a layout as a Tcl table for the floorplan: name, layer, centre in
# microns and placement status, in the DEF's order.
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s*\n\s*\+ PORT\s*\n"
                 r"\s*\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\n\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", re.M)


def main(source, target, release):
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("END PINS")]
    declared = int(re.search(r"PINS (\d+) ;", section).group(1))
    signals = len(re.findall(r"\+ USE SIGNAL", section))
    rows = []
    for name, layer, x0, y0, x1, y1, status, x, y in PIN.findall(section):
        if (int(x0), int(y0), int(x1), int(y1)) != (-42, -12, 42, 12):
            sys.exit(f"pin_table: {name} has a shape other than the M4 pin's")
        rows.append(f"    {{{name} {layer} {int(x) / units:.3f} {int(y) / units:.3f} {status}}}")
    if len(rows) != signals or not rows:
        sys.exit(f"pin_table: read {len(rows)} of {signals} signal pins ({declared} pins in all)")
    with open(target, "w") as file:
        file.write(f"# Written by flow/pin_table.py from the DEF of release {release}: signal pins with their\n")
        file.write("# layer, centre in microns and placement status.\n")
        file.write("set frozen_pins {\n" + "\n".join(rows) + "\n}\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: pin_table.py LAYOUT.def OUT.tcl RELEASE")
    main(*sys.argv[1:])
