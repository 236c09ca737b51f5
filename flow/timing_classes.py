#!/usr/bin/env python3
# Sorts the endpoints of a setup report (report_checks -format full -fields input_pins, one path
# per endpoint) into the design's timing classes. Cell time includes the drive of each wire's
# load; wire time is the wire's own delay to the next input pin.
import argparse
import collections
import re
import sys

ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")

SELECTS = re.compile(r"u_select|\.bank_\d|\.half_\d|operand_bank|fill_half|_swap_v")
CLASSES = [
    ("ports", lambda s, e: "/" not in s and "." not in s and "$" not in s or re.match(r"^(re|res|scan)_t?\w*(\[\d+\])?$", e)),
    ("clock gate enables", lambda s, e: e.endswith("u_icg")),
    ("bank and ping-pong selects", lambda s, e: SELECTS.search(s)),
    ("twiddle products", lambda s, e: "u_twiddle" in e and re.search(r"\.[iq]_(sine|cosine)_", e)),
    ("twiddle sums and rounding", lambda s, e: "u_twiddle" in e and re.search(r"\.(whole|round)_", e)),
    ("twiddle saturation", lambda s, e: "u_twiddle" in e and ".result_" in e),
    ("twiddle address and table", lambda s, e: "u_twiddle" in e),
    ("combiner read-modify-write", lambda s, e: "u_combiner" in e or "u_combine_buffer" in e),
    ("accumulator read-add-write", lambda s, e: "u_accumulator" in e),
    ("detector", lambda s, e: "u_detector" in e),
    ("butterflies, halving, saturation", lambda s, e: e.startswith("u_fft.")),
    ("power", lambda s, e: "u_power" in e),
    ("parser and contexts", lambda s, e: "u_config" in e or "u_ingress" in e),
    ("sequencer, sequence and descrambler", lambda s, e: re.search(r"u_sequencer|u_gold|u_descramble", e)),
    ("result stream", lambda s, e: "u_egress" in e),
]


def paths(name):
    path = None
    for line in open(name):
        if line.startswith("Startpoint:"):
            if path:
                yield path
            path = {"start": line.split()[1], "lines": []}
        elif path is not None:
            if line.startswith("Endpoint:"):
                path["end"] = line.split()[1]
            path["lines"].append(line.rstrip("\n"))
    if path:
        yield path


def measure(path):
    figures = {"cell": 0.0, "wire": 0.0, "setup": 0.0, "slack": None}
    arrived = False
    for line in path["lines"]:
        if "slack (" in line:
            figures["slack"] = float(line.split()[0])
            continue
        if "data arrival time" in line:
            arrived = True
            continue
        match = ROW.match(line)
        if not match:
            continue
        step, text = float(match.group(1)), match.group(3)
        if not arrived and text[:1] in "^v":
            pin = text[2:].split()[0]
            if pin.endswith("/CLK"):
                continue
            if "/" in pin and pin.rsplit("/", 1)[1] in OUTPUT_PINS:
                figures["cell"] += step
            elif "/" in pin:
                figures["wire"] += step
        elif arrived and ("library setup" in text or "clock gating setup" in text):
            figures["setup"] = -step
    if figures["slack"] is None:
        sys.exit(f"timing_classes: no slack in the path to {path.get('end')}")
    return figures


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints under this slack (ps)")
    parser.add_argument("--near", type=float, help="also count endpoints within this many ps above --below")
    args = parser.parse_args()
    classes = collections.defaultdict(list)
    for path in paths(args.report):
        figures = measure(path)
        figures["end"] = path["end"]
        classes[classify(path["start"], path["end"])].append(figures)
    if not classes:
        sys.exit("timing_classes: the report holds no path")
    near = f"  within {args.near:g}" if args.near is not None else ""
    print(f"{'class':36s} {'below':>6s} {'worst':>7s} {'cell':>5s} {'wire':>5s} {'setup':>5s}{near}  worst endpoint")
    for name, found in sorted(classes.items(), key=lambda item: min(f["slack"] for f in item[1])):
        worst = min(found, key=lambda f: f["slack"])
        below = sum(f["slack"] < args.below for f in found)
        total = worst["cell"] + worst["wire"] + worst["setup"]
        shares = [100 * worst[key] / total for key in ("cell", "wire", "setup")]
        extra = ""
        if args.near is not None:
            extra = f"  {sum(args.below <= f['slack'] < args.below + args.near for f in found):9d}"
        print(f"{name:36s} {below:6d} {worst['slack']:7.1f} {shares[0]:4.0f}% {shares[1]:4.0f}% {shares[2]:4.0f}%{extra}  {worst['end']}")


if __name__ == "__main__":
    main()
