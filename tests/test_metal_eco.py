import itertools
import pathlib
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))

import metal_eco  # noqa: E402
import metal_eco_def  # noqa: E402

MARKERS = ROOT / "tests" / "cases" / "eco_markers"

FUNCTIONS = {
    "nand": lambda v: 1 - (v["A"] & v["B"]),
    "nor": lambda v: 1 - (v["A"] | v["B"]),
    "inv": lambda v: 1 - v["A"],
    "buf": lambda v: v["A"],
    "aoi": lambda v: 1 - ((v["A1"] & v["A2"]) | v["B"]),
    "oai": lambda v: 1 - ((v["A1"] | v["A2"]) & v["B"]),
    "ao": lambda v: (v["A1"] & v["A2"]) | (v["B1"] & v["B2"]),
    "xor": lambda v: v["A"] ^ v["B"],
    "xnor": lambda v: 1 - (v["A"] ^ v["B"]),
}


def evaluate(gates, inputs):
    values = dict(inputs)
    pending = list(gates)
    while pending:
        gate = pending.pop(0)
        if all(net in values for net in gate["inputs"].values()):
            pins = {pin: values[net] for pin, net in gate["inputs"].items()}
            values[gate["output"]] = FUNCTIONS[gate["kind"]](pins)
        else:
            pending.append(gate)
    return values["y"]


# COMPOSITIONS
# Each kind, with none of its own spares left, is built from others and keeps its function.

def test_compositions():
    for kind, pins in metal_eco.GATE_PINS.items():
        gate = {"kind": kind, "output": "y", "inputs": {pin: pin.lower() for pin in pins}}
        free = {other: 10 for other in metal_eco.GATE_PINS if other != kind}
        built = metal_eco.expand([gate], free)
        assert all(part["kind"] != kind for part in built), kind
        for values in itertools.product((0, 1), repeat=len(pins)):
            inputs = {pin.lower(): value for pin, value in zip(pins, values)}
            expected = FUNCTIONS[kind]({pin: value for pin, value in zip(pins, values)})
            assert evaluate(built, inputs) == expected, (kind, values)


# NO SPARE LEFT
# A gate that neither its own kind nor a composition can take stops the stage.

def test_no_spare_left():
    gate = {"kind": "xor", "output": "y", "inputs": {"A": "a", "B": "b"}}
    try:
        metal_eco.expand([gate], {"xor": 0, "nand": 3})
    except SystemExit as stop:
        assert "no free spare" in str(stop)
    else:
        raise AssertionError("an XOR was placed with three NAND2 spares and no XOR2")
    taken = set()
    assert metal_eco.pick([("spare_000_nand0", 1.0, 1.0)], taken, (0.0, 0.0))[0] == "spare_000_nand0"
    try:
        metal_eco.pick([("spare_000_nand0", 1.0, 1.0)], taken, (0.0, 0.0))
    except SystemExit as stop:
        assert "no free spare" in str(stop)
    else:
        raise AssertionError("a spare was given out twice")


# ROUTER MARKERS
# The case holds three markers of the tap against its own net and one against a clock net. The
# check must name the clock net's marker and pass the report without it.

def test_foreign_marker():
    files = [MARKERS / name for name in ("route_drc.rpt", "taps.txt", "routed.def", "tech.lef")]
    try:
        metal_eco_def.markers(*map(str, files))
    except SystemExit as stop:
        assert "1 in" in str(stop), stop
    else:
        raise AssertionError("a marker against a clock net passed")
    found, unread = metal_eco_def.read_markers(files[0])
    assert len(found) == 4 and not unread, (len(found), unread)
    taps = {"eco_tap_0": "_012779_"}
    shapes = metal_eco_def.tap_shapes(files[2].read_text(), taps, metal_eco_def.layer_widths(files[3]))
    faults, own = metal_eco_def.judge_markers(found, taps, shapes)
    assert own == {"eco_tap_0": 3}, own
    assert len(faults) == 1 and "line 10" in faults[0] and "clknet_leaf_0__014501_" in faults[0], faults


def test_cut_beside_own_cut():
    files = [MARKERS / name for name in ("route_drc.rpt", "taps.txt", "routed.def", "tech.lef")]
    found, _ = metal_eco_def.read_markers(files[0])
    taps = {"eco_tap_0": "_012779_"}
    shapes = metal_eco_def.tap_shapes(files[2].read_text(), taps, metal_eco_def.layer_widths(files[3]))
    own = [marker for marker in found if set(marker["sources"]) <= {"net:eco_tap_0", "net:_012779_"}][0]
    cut = dict(own, layer="V3", type="Cut Spacing")
    faults, _ = metal_eco_def.judge_markers([cut], taps, shapes)
    assert len(faults) == 1 and "beside a cut of its own net" in faults[0], faults


# A net whose new pins lie far apart gets a tap for each group. A marker belongs to the tap on
# whose pin or wires it lies, and one on neither is a fault.
def test_two_taps_on_one_net():
    taps = {"eco_tap_0": "_n_", "eco_tap_1": "_n_"}
    shapes = {"eco_tap_0": [("M2", (0.0, 0.0, 1.0, 0.1))], "eco_tap_1": [("M3", (20.0, 0.0, 20.1, 1.0))]}

    def marker(line, tap, box, layer):
        return {"line": line, "type": "Short", "sources": [f"net:{tap}", "net:_n_"], "box": box, "layer": layer}

    on_first = marker(1, "eco_tap_0", (0.5, 0.0, 0.6, 0.1), "M2")
    on_second = marker(2, "eco_tap_1", (20.0, 0.5, 20.1, 0.6), "M3")
    faults, own = metal_eco_def.judge_markers([on_first, on_second], taps, shapes)
    assert not faults and own == {"eco_tap_0": 1, "eco_tap_1": 1}, (faults, own)
    off_both = marker(3, "eco_tap_1", (10.0, 0.0, 10.1, 0.1), "M2")
    faults, own = metal_eco_def.judge_markers([off_both], taps, shapes)
    assert len(faults) == 1 and "off the pin and wires" in faults[0] and not own, (faults, own)


# TRIMMING
# The lost pin's branch climbs to M5 and comes down again. M5 and its vias stay, and the M4 wire
# under the far via stays whole, so that its landing is not left alone under the minimum area.
def test_jog_to_held_layer():
    case = ROOT / "tests" / "cases" / "eco_prune"
    with tempfile.TemporaryDirectory() as folder:
        pruned = pathlib.Path(folder) / "pruned.def"
        metal_eco_def.prune(case / "patched.def", case / "changes.txt", "M2-M4", pruned)
        _, statements, _ = metal_eco_def.split_entry(metal_eco_def.entries(pruned.read_text())["n"][2])
    assert "M4 ( 3000 2096 ) ( 6000 * )" in statements, statements
    assert "M4 ( 3000 2096 ) VIA45" in statements and "M5 ( 3000 2000 ) ( * 2096 )" in statements, statements
    assert not any("6000" in s for s in statements if "( 3000 2096 )" not in s), statements
    assert len(statements) == 11, statements


def test_unread_marker_line():
    lines = (MARKERS / "route_drc.rpt").read_text().splitlines()
    with tempfile.TemporaryDirectory() as folder:
        report = pathlib.Path(folder) / "route_drc.rpt"
        report.write_text("\n".join(lines[:3] + ["violation type: Short", "\tbbox missing"]) + "\n")
        found, unread = metal_eco_def.read_markers(report)
    assert len(found) == 1 and unread == [4, 5], (len(found), unread)


def main():
    failures = 0
    for name, function in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            function()
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error!r}")
            continue
        print(f"ok   {name}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
