#!/usr/bin/env python3
# Static drop at 625 ps from sign-off's drop at the SDC's period. Sign-off takes the cells' and
# the macros' Liberty power at that period, and adds the limits' fixed macro figures, which are
# given at 709 ps. Scaled to 625 ps those raise a sink's current by at most 1 + 0.134 s, where s
# is the largest share of any sink's current that comes from them. A node's drop is a sum of sink
# currents through positive resistances, so the drop times that factor bounds it.
import json
import re
import sys
import tomllib

FIXED_PERIOD_PS = 709.0


def main(signoff_dir, limits_path):
    limits = tomllib.load(open(limits_path, "rb"))
    fixed_mw = limits["power"]["macro_mw"]
    bar = limits["limits"]["ir_drop_pct"]
    report = json.load(open(f"{signoff_dir}/report.json"))
    period = report["figures"].get("period_ns")
    if not period:
        sys.exit("ir_bound: the report gives no period")
    period_ps = 1000.0 * period
    items = report["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        match = re.match(r"([\d.]+) %", item["text"])
        if not match:
            sys.exit(f"ir_bound: unread drop item: {item['text']}")
        drops[item["name"].split("/")[-1]] = float(match.group(1))
    if set(drops) != {"VDD", "VSS"}:
        sys.exit(f"ir_bound: the report has drops for {sorted(drops)}, not VDD and VSS")

    largest = (0.0, None)
    macros = 0
    with open(f"{signoff_dir}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        cell_column = header.index("cell")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            master = fields[cell_column]
            if master not in fixed_mw:
                continue
            macros += 1
            fixed = fixed_mw[master] * 1e-3
            share = fixed / (fixed + float(fields[total_column]))
            if share > largest[0]:
                largest = (share, fields[0])
    if macros == 0:
        sys.exit("ir_bound: no macro of the limits' table in power/instances.tsv")

    share, sink = largest
    factor = 1.0 + (FIXED_PERIOD_PS / period_ps - 1.0) * share
    print(f"largest fixed share {share:.3f} at {sink} ({macros} macros), factor {factor:.4f}")
    failed = False
    for rail in ("VDD", "VSS"):
        bound = drops[rail] * factor
        verdict = "ok" if bound <= bar else "FAIL"
        failed |= bound > bar
        print(f"{verdict:4s} {rail}: sign-off {drops[rail]:.3f} %, bound at {period_ps:.0f} ps {bound:.3f} % (at most {bar:g})")
    print("IR_BOUND FAIL" if failed else "IR_BOUND PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ir_bound.py SIGNOFF_DIR LIMITS.toml")
    sys.exit(main(sys.argv[1], sys.argv[2]))
