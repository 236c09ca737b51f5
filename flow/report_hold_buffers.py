#!/usr/bin/env python3
# Hold buffers by what they pad, from the table that flow/report_hold_buffers.tcl writes. The
# functional paths are sorted into flow/timing_classes.py's classes. The total must equal the
# hold buffer count of flow/cell_origins.py on the layout's netlist.
import collections
import csv
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_classes import classify  # noqa: E402

KINDS = ["scan hop within a leaf", "scan hop across leaves", "gated register", "functional", "ports", "no timed path"]
LABELS = {
    "scan hop within a leaf": "Scan hops within one clock leaf",
    "scan hop across leaves": "Scan hops across clock leaves",
    "gated register": "Functional, into a gated register",
    "functional": "Functional, other (by class below)",
    "ports": "From an input or to an output port",
    "no timed path": "No timed hold path",
}
SIZES = ["HB1", "HB2", "HB3", "HB4", "BUF"]


def size(cell):
    return next((prefix for prefix in SIZES if cell.startswith(prefix)), "BUF")


def origins_count(netlist):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_origins.py")
    output = subprocess.run([sys.executable, script, netlist], capture_output=True, text=True, check=True).stdout
    for line in output.splitlines():
        if line.startswith("Hold buffers"):
            return int(line.split()[-1].replace(",", ""))
    sys.exit(f"report_hold_buffers: no hold buffer line from cell_origins.py on {netlist}")


def table_row(label, rows):
    sizes = collections.Counter(size(row["cell"]) for row in rows)
    several = sum(int(row["endpoints"]) > 1 for row in rows)
    counts = "".join(f" {sizes[key]:6d}" for key in SIZES)
    return f"{label:40s} {len(rows):7d}{counts} {several:8d}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: report_hold_buffers.py TABLE NETLIST REPORT")
    table, netlist, report = sys.argv[1:]
    with open(table) as handle:
        header = []
        lines = []
        for line in handle:
            (header if line.startswith("#") else lines).append(line)
    rows = list(csv.DictReader(lines, delimiter="\t"))
    kinds = collections.defaultdict(list)
    classes = collections.defaultdict(list)
    for row in rows:
        kind = row["kind"]
        if kind.startswith("functional"):
            row["class"] = classify(row["start"], row["end"])
            classes[row["class"]].append(row)
            kind = "functional"
        kinds[kind].append(row)

    columns = "".join(f" {key:>6s}" for key in SIZES)
    out = [line[2:].rstrip("\n") for line in header]
    out.append("A buffer that feeds several endpoints, or several paths, counts once, by the worst hold path through it.")
    out.append("")
    out.append(f"{'pads':40s} {'buffers':>7s}{columns} {'several':>8s}")
    for kind in KINDS:
        if kinds[kind] or kind != "no timed path":
            out.append(table_row(LABELS[kind], kinds[kind]))
    out.append(table_row("All", rows))
    out.append("")
    out.append("Functional paths by timing class (into a macro: the path ends at an SRAM input)")
    out.append(f"{'class':40s} {'buffers':>7s}{columns} {'several':>8s} {'into a macro':>13s}")
    for name, found in sorted(classes.items(), key=lambda item: -len(item[1])):
        macros = sum(row["kind"] == "functional into a macro" for row in found)
        out.append(f"{table_row(name, found)} {macros:13d}")
    out.append("")
    out.append("several: buffers whose output reaches more than one endpoint")

    expected = origins_count(netlist)
    out.append(f"Hold buffers of cell_origins.py on {os.path.basename(netlist)}: {expected:,d}, in this report: {len(rows):,d}")
    failed = expected != len(rows) or bool(kinds["no timed path"])
    if expected != len(rows):
        out.append(f"FAIL the report counts {len(rows):,d} hold buffers, cell_origins.py {expected:,d}")
    if kinds["no timed path"]:
        out.append(f"FAIL {len(kinds['no timed path'])} hold buffers lie on no timed hold path")
    out.append("hold_buffers: FAIL" if failed else "hold_buffers: pass")
    with open(report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
