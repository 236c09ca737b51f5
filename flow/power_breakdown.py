#!/usr/bin/env python3
"""Standard-cell power of the workload by unit, register activity, clock tree and cell flavour.

Reads sign-off's power/instances.tsv for the power of each instance and the flow's own
instances.tsv and clock_tree.tsv (flow/power_estimate.tcl) for the activity of each register
and the shape of the tree, and prints reStructuredText tables. Logic cells carry no unit in
their names, so each is given the unit of the first register or macro that its output reaches
in the final netlist.
"""
import argparse
import collections
import csv
import re
import sys

TOGGLE_BINS = [(0.0, 0.0, "never"), (0.0, 0.01, "below 1%"), (0.01, 0.1, "1 to 10%"),
               (0.1, 0.3, "10 to 30%"), (0.3, 2.0, "30% and more")]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)?\s*\)")


def read_netlist(path):
    """Cells, the nets each drives and the loads of each net."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in PIN.findall(pins):
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)
    return cells, drives, loads


def logic_units(cells, drives, loads, groups):
    """The unit of the first register, gate or macro that each logic cell's output reaches."""
    found = {}

    def walk(start):
        seen = {start}
        front = [start]
        while front:
            following = []
            for name in front:
                for net in drives.get(name, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if groups.get(load) in ("sequential", "macro") or cells[load].startswith("ICG"):
                            return unit_of(load)
                        if load in found:
                            return found[load]
                        following.append(load)
            front = following
        return "top level"

    for name, group in groups.items():
        if group == "combinational" and name in cells:
            found[name] = walk(name)
    return found


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return "top level"
    if parts[0] == "u_fft" and parts[1].startswith("g_stage") and len(parts) > 2:
        return ".".join(parts[:3])
    return ".".join(parts[:2])


def register_name(name):
    name = re.sub(r"\$.*", "", name.replace("\\", ""))
    return re.sub(r"\[\d+\]", "[]", name)


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def size(cell):
    match = re.search(r"x(\d+)f?_ASAP7", cell)
    return int(match.group(1)) if match else 0


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{1e3 * watts:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off's power/instances.tsv")
    parser.add_argument("flow", help="the flow's instances.tsv from the same netlist")
    parser.add_argument("tree", help="the flow's clock_tree.tsv")
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("--units", type=int, default=16, help="units listed")
    args = parser.parse_args()

    power = {row["instance"]: row for row in read_tsv(args.signoff)}
    flow = {row["instance"]: row for row in read_tsv(args.flow)}
    tree = read_tsv(args.tree)
    missing = [name for name, row in flow.items() if name not in power]
    if missing:
        sys.exit(f"FAIL {len(missing)} instances of the flow's table are not in sign-off's, "
                 f"first {missing[0]}")

    cells, drives, loads = read_netlist(args.netlist)
    logic = logic_units(cells, drives, loads, {name: row["group"] for name, row in flow.items()})

    groups = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in flow.items():
        if row["group"] == "macro":
            continue
        watts = float(power[name]["total_w"])
        groups[row["group"]] += watts
        if row["group"] == "clock":
            unit = "clock tree"
        elif row["group"] == "combinational":
            unit = logic.get(name, "top level")
        else:
            unit = unit_of(name)
        units[unit][row["group"]] += watts
        units[unit]["cells"] += 1
    total = sum(groups.values())

    # UNITS
    print("Power by unit")
    print()
    rows = []
    ranked = sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "cells"))
    for unit, figures in ranked[:args.units]:
        watts = sum(v for k, v in figures.items() if k != "cells")
        rows.append([unit, int(figures["cells"]), milliwatts(figures["sequential"]),
                     milliwatts(figures["clock"]), milliwatts(figures["combinational"]),
                     milliwatts(watts), f"{100 * watts / total:.1f}"])
    rest = ranked[args.units:]
    watts = sum(sum(v for k, v in figures.items() if k != "cells") for _, figures in rest)
    rows.append([f"{len(rest)} other units", sum(int(f["cells"]) for _, f in rest), "", "", "",
                 milliwatts(watts), f"{100 * watts / total:.1f}"])
    rows.append(["all standard cells", sum(int(f["cells"]) for f in units.values()),
                 milliwatts(groups["sequential"]), milliwatts(groups["clock"]),
                 milliwatts(groups["combinational"]), milliwatts(total), "100.0"])
    print(table(["Unit", "Cells", "Registers mW", "Clock mW", "Logic mW", "Total mW", "%"], rows))
    print()

    # REGISTERS BY ACTIVITY
    print("Registers by output toggles per cycle")
    print()
    registers = [(name, row) for name, row in flow.items() if row["group"] == "sequential"]
    rows = []
    for low, high, label in TOGGLE_BINS:
        chosen = [(n, r) for n, r in registers
                  if (float(r["output_toggles_per_cycle"]) == 0.0 if high == 0.0
                      else low < float(r["output_toggles_per_cycle"]) <= high)]
        watts = sum(float(power[n]["total_w"]) for n, _ in chosen)
        rows.append([label, len(chosen), milliwatts(watts),
                     f"{1e6 * watts / max(len(chosen), 1):.2f}"])
    print(table(["Toggles a cycle", "Registers", "Power mW", "uW each"], rows))
    print()

    print("Register groups that change in under 1% of cycles, 16 registers or more")
    print()
    named = collections.defaultdict(list)
    for name, row in registers:
        named[register_name(name)].append((name, row))
    rows = []
    for register, members in named.items():
        toggles = [float(r["output_toggles_per_cycle"]) for _, r in members]
        if len(members) < 16 or max(toggles) >= 0.01:
            continue
        watts = sum(float(power[n]["total_w"]) for n, _ in members)
        rows.append([register, len(members), milliwatts(watts), f"{max(toggles):.4f}"])
    rows.sort(key=lambda row: -float(row[2]))
    print(table(["Registers", "Count", "Power mW", "Most toggles a cycle"], rows))
    print()

    # CLOCK TREE
    print("Clock tree by level")
    print()
    rows = []
    levels = collections.defaultdict(list)
    for row in tree:
        levels[int(row["level"])].append(row)
    for level in sorted(levels):
        members = levels[level]
        watts = sum(float(power[r["instance"]]["total_w"]) for r in members if r["instance"] in power)
        cells = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", r["cell"]) for r in members)
        vts = collections.Counter(flavour(r["cell"]) for r in members)
        rows.append([level, len(members), sum(int(r["registers"]) for r in members),
                     ", ".join(f"{count} {cell}" for cell, count in cells.most_common()),
                     ", ".join(f"{count} {vt}" for vt, count in vts.most_common()),
                     milliwatts(watts)])
    print(table(["Level", "Cells", "Registers driven", "Cells by type", "Flavour", "Power mW"], rows))
    print()

    # LOGIC BY FLAVOUR AND SIZE
    print("Logic cells by flavour and drive")
    print()
    counts = collections.defaultdict(lambda: [0, 0.0])
    for name, row in flow.items():
        if row["group"] != "combinational":
            continue
        drive = size(row["cell"])
        key = (flavour(row["cell"]), "x1 or less" if drive <= 1 else "x2" if drive == 2 else "x3 and up")
        counts[key][0] += 1
        counts[key][1] += float(power[name]["total_w"])
    rows = [[vt, drive, count, milliwatts(watts)] for (vt, drive), (count, watts) in sorted(counts.items())]
    print(table(["Flavour", "Drive", "Cells", "Power mW"], rows))


if __name__ == "__main__":
    main()
