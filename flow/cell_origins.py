#!/usr/bin/env python3
# Placed logic cells of a routed netlist by origin, from instance names and masters. Fill, decap
# and tap cells are left out.
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
ORIGINS = [
    ("Clock gates", lambda master, name: master.startswith("ICG")),
    ("Clock tree buffers", lambda master, name: name.startswith(("clkbuf_", "clkload"))),
    ("Spare and tie cells", lambda master, name: name.startswith("spare_")),
    ("Hold buffers", lambda master, name: name.startswith(("hold", "input_hold"))),
    ("Port buffers", lambda master, name: re.match(r"(input|output)\d+$", name)),
    ("Register copies", lambda master, name: "_copy" in name),
    ("From synthesis, as resized", lambda master, name: re.match(r"_\d+_$", name) or "$_" in name or master.startswith(("SDF", "DFF"))),
]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def main(path):
    text = open(path).read()
    counts = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if master.startswith(PHYSICAL) or master.startswith("fake"):
            continue
        name = name.lstrip("\\")
        origin = next((label for label, test in ORIGINS if test(master, name)), "Repair buffers and rebuilt logic")
        counts[origin] += 1
    if not counts:
        sys.exit(f"cell_origins: no cells read from {path}")
    for label in ["From synthesis, as resized", "Repair buffers and rebuilt logic", "Hold buffers",
                  "Register copies", "Clock tree buffers", "Port buffers", "Clock gates", "Spare and tie cells"]:
        print(f"{label:34s} {counts[label]:8,d}")
    print(f"{'All':34s} {sum(counts.values()):8,d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cell_origins.py NETLIST.v")
    main(sys.argv[1])
