"""Wiring side of the metal-only ECO, on DEF as the layout tool writes it (one shape a statement)."""

import re
import sys
from collections import defaultdict
from pathlib import Path

ENTRY = re.compile(r"^(\s*- (\S+).*?;)\s*$", re.M | re.S)


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def entries(text):
    start, end = section(text, "NETS")
    found = {}
    for match in ENTRY.finditer(text, start, end):
        found[match.group(2).replace("\\", "")] = (match.start(1), match.end(1), match.group(1))
    return found


def split_entry(entry):
    """Header, routing statements and the closing text of one NETS entry."""
    body = entry.rstrip()
    assert body.endswith(";")
    body = body[:-1].rstrip()
    if "+ ROUTED" not in body:
        return body, [], " ;"
    header, routing = body.split("+ ROUTED", 1)
    if re.search(r"\s\+\s", routing):
        raise SystemExit("metal_eco: a net has properties after its routing, which the splice does not keep")
    statements = [s.strip() for s in re.split(r"\s+NEW\s+", routing.strip())]
    return header.rstrip(), statements, " ;"


def join_entry(header, statements, tail):
    if not statements:
        return header + tail
    return header + "\n      + ROUTED " + "\n      NEW ".join(statements) + tail


# GEOMETRY
def via_layers(name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if not match:
        raise SystemExit(f"metal_eco: via {name} is not one of the kit's single-cut vias")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def shapes(statement):
    """(layer, box) pieces of one statement; a via is a point on both of its layers."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer = tokens[0]
    pieces, x, y, index = [], None, None, 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            nx = x if values[0] == "*" else int(values[0])
            ny = y if values[1] == "*" else int(values[1])
            if x is not None:
                pieces.append((layer, (min(x, nx), min(y, ny), max(x, nx), max(y, ny))))
            else:
                pieces.append((layer, (nx, ny, nx, ny)))
            x, y = nx, ny
            index = close + 1
        elif token == "RECT":
            values = [int(v) for v in tokens[index + 2:index + 6]]
            pieces.append((layer, (x + values[0], y + values[1], x + values[2], y + values[3])))
            index += 7
        else:
            bottom, top = via_layers(token)
            pieces.append((bottom, (x, y, x, y)))
            pieces.append((top, (x, y, x, y)))
            layer = top if layer == bottom else bottom
            index += 1
    return pieces


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(first, second):
    return any(l1 == l2 and touches(b1, b2) for l1, b1 in first for l2, b2 in second)


# PRUNE
def prune(patched_path, changes_path, layers, out_path):
    text = Path(patched_path).read_text()
    bottom, top = layers.split("-")
    changeable = {f"M{i}" for i in range(1, int(top[1:]) + 1)}
    lost, terms, touched = {}, {}, set()
    for line in Path(changes_path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "lose":
            lost.setdefault(fields[1], []).append(tuple(int(v) for v in fields[4:8]))
        elif fields[0] == "term":
            terms.setdefault(fields[1], []).append(tuple(int(v) for v in fields[2:6]))
        if fields[0] in ("lose", "gain"):
            touched.add(fields[1])
    found = entries(text)
    edits, removed_total, kept_wires = [], 0, 0

    # A touched net that lies wholly on the layers an ECO may change, such as a cluster's tie
    # net, is routed again whole, so that the router may move it off the pins it gives up.
    rerouted = []
    for net in sorted(touched):
        if net not in found:
            raise SystemExit(f"metal_eco: net {net} is not in the patched DEF")
        begin, end, entry = found[net]
        header, statements, tail = split_entry(entry)
        if statements and all(layer in changeable for s in statements for layer, _ in shapes(s)):
            rerouted.append(net)
            edits.append((begin, end, join_entry(header, [], tail)))
            removed_total += len(statements)
    Path(out_path).with_name("rerouted.txt").write_text("".join(f"{net}\n" for net in rerouted))

    for net, pins in lost.items():
        if net in rerouted:
            continue
        begin, end, entry = found[net]
        header, statements, tail = split_entry(entry)
        geometry = [shapes(s) for s in statements]
        keep = [True] * len(statements)
        terminals = terms.get(net, [])

        def on_terminal(index):
            return any(touches(box, term) for _, box in geometry[index] for term in terminals)

        def removable(index):
            return all(layer in changeable for layer, _ in geometry[index]) and not on_terminal(index)

        for index in range(len(statements)):
            on_lost = any(layer == "M1" and touches(box, pin) for layer, box in geometry[index] for pin in pins)
            if on_lost and removable(index):
                keep[index] = False
        # A patch (RECT) hangs on the shape at its point, so it goes with that shape and never
        # counts as a branch.
        patch = ["RECT" in s for s in statements]
        changed = True
        while changed:
            changed = False
            for index in range(len(statements)):
                if not keep[index] or patch[index] or not removable(index):
                    continue
                others = [other for other in range(len(statements))
                          if other != index and keep[other] and not patch[other]]
                neighbours = sum(1 for other in others if connected(geometry[index], geometry[other]))
                # A via that joins nothing on one of its two layers is a dead end too.
                layers = {layer for layer, _ in geometry[index]}
                open_side = len(layers) == 2 and any(
                    not any(connected([piece], geometry[other]) for other in others)
                    and not any(touches(piece[1], term) for term in terminals)
                    for piece in geometry[index])
                if neighbours <= 1 or open_side:
                    keep[index] = False
                    changed = True

        # A branch that went up to a held layer and came down again leaves a via there with
        # nothing below it, and its landing alone is under the layer's minimum area. The trimmed
        # wire that met it stays whole, because a cut part-way along it would put a new line end
        # beside other nets' shapes.
        for index in range(len(statements)):
            if not keep[index] or patch[index] or all(layer in changeable for layer, _ in geometry[index]):
                continue
            for layer, box in geometry[index]:
                if layer not in changeable or any(
                        keep[other] and connected([(layer, box)], geometry[other])
                        for other in range(len(statements)) if other != index):
                    continue
                trimmed = next((other for other in range(len(statements))
                                if not keep[other] and not patch[other] and plain_wire(statements[other])
                                and connected([(layer, box)], geometry[other])), None)
                if trimmed is not None:
                    keep[trimmed] = True
                    kept_wires += 1

        for index in range(len(statements)):
            if patch[index] and keep[index] and removable(index) and not any(
                    keep[other] and not patch[other] and connected(geometry[index], geometry[other])
                    for other in range(len(statements))):
                keep[index] = False
        removed = keep.count(False)
        removed_total += removed
        kept = [s for s, k in zip(statements, keep) if k]
        edits.append((begin, end, join_entry(header, kept, tail)))
    pieces, cursor = [], 0
    for begin, end, replacement in sorted(edits):
        pieces += [text[cursor:begin], replacement]
        cursor = end
    pieces.append(text[cursor:])
    Path(out_path).write_text("".join(pieces))
    print(f"metal_eco: {len(rerouted)} nets to route again whole, {removed_total} wire statements "
          f"trimmed or cleared, and {kept_wires} wires kept under vias to held layers")


# SPLICE
def plain_wire(statement):
    points, plain = elements(statement)
    return plain and len(points) == 2


def elements(statement):
    """Points of one statement, each as (x, y, layer), and the wire it draws if it has two points."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer, points, index, x, y = tokens[0], [], 1, None, None
    plain = True
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            plain = plain and len(values) == 2
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((x, y, layer))
            index = close + 1
        elif token == "RECT":
            plain = False
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            plain = False
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "VIRTUAL":
            plain = False
            index += 1
        else:
            bottom, top = via_layers(token)
            layer = top if layer == bottom else bottom
            points.append((x, y, bottom))
            points.append((x, y, top))
            plain = False
            index += 1
    return points, plain


def joined_tap(tap, net, old, statements):
    """The net's statements with a tap joined, each path starting where the net already has a point.

    The router lays a tap's wire along its pin, which is a wire of the net, and a DEF path that
    starts inside another path's wire, or lies over it, is read as a piece of its own, with no
    parasitics to the rest of the net. A tap's wire that lies on a wire of the net is left out,
    that wire is split where the tap leaves it, and the rest of the tap starts from there."""
    old = list(old)
    segments = {}
    for index, statement in enumerate(old):
        points, plain = elements(statement)
        if plain and len(points) == 2:
            segments[index] = points

    def covering(first, second):
        for index, (a, b) in segments.items():
            if a[2] != first[2] or b[2] != second[2]:
                continue
            inside = all(min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])
                         for p in (first, second))
            if inside and (a[0] == b[0] == first[0] == second[0] or a[1] == b[1] == first[1] == second[1]):
                return index
        return None

    parsed, splits = [], {}
    for statement in statements:
        points, plain = elements(statement)
        index = covering(points[0], points[-1]) if plain and len(points) == 2 else None
        if index is None:
            parsed.append((statement, points, plain))
        else:
            splits.setdefault(index, set()).update(points)
    for index, points in splits.items():
        a, b = segments[index]
        along = 0 if a[1] == b[1] else 1
        cuts = sorted({p[along] for p in points} | {a[along], b[along]})
        if a[along] > b[along]:
            cuts.reverse()
        pieces = []
        for low, high in zip(cuts, cuts[1:]):
            if along == 0:
                pieces.append(f"{a[2]} ( {low} {a[1]} ) ( {high} {a[1]} )")
            else:
                pieces.append(f"{a[2]} ( {a[0]} {low} ) ( {a[0]} {high} )")
        old[index] = pieces
    old = [piece for item in old for piece in (item if isinstance(item, list) else [item])]

    vertices = set()
    for statement in old:
        vertices.update(elements(statement)[0])
    plain_old = [elements(s)[0] for s in old if elements(s)[1] and len(elements(s)[0]) == 2]

    def on_segment(point):
        for first, second in plain_old:
            if first[2] == point[2] and min(first[0], second[0]) <= point[0] <= max(first[0], second[0]) and \
                    min(first[1], second[1]) <= point[1] <= max(first[1], second[1]):
                return first, second
        return None

    result, visited = list(old), set(vertices)
    if not any(point in vertices for _, points, _ in parsed for point in points):
        for _, points, _ in parsed:
            hit = next(((point, on_segment(point)) for point in points if on_segment(point)), None)
            if hit:
                point, (first, second) = hit
                index = result.index(next(s for s in result if elements(s)[0] == [first, second]))
                result[index:index + 1] = [f"{point[2]} ( {first[0]} {first[1]} ) ( {point[0]} {point[1]} )",
                                           f"{point[2]} ( {point[0]} {point[1]} ) ( {second[0]} {second[1]} )"]
                visited.add(point)
                break
        else:
            raise SystemExit(f"metal_eco: tap {tap} of {net} does not reach a wire of its net")
    left = list(parsed)
    while left:
        for item in left:
            statement, points, plain = item
            single = len({(x, y) for x, y, _ in points}) == 1
            if points[0] in visited or single and any(point in visited for point in points):
                result.append(statement)
            elif plain and len(points) == 2 and points[1] in visited:
                (x0, y0, layer), (x1, y1, _) = points
                taper = " TAPER" if " TAPER " in f" {statement} " else ""
                result.append(f"{layer}{taper} ( {x1} {y1} ) ( {x0} {y0} )")
            else:
                continue
            visited.update(points)
            left.remove(item)
            break
        else:
            raise SystemExit(f"metal_eco: tap {tap} of {net} has a wire that no path of the net reaches: {left[0][0]}")
    return result


def splice(pruned_path, routed_path, changes_path, taps_path, out_path):
    text = Path(pruned_path).read_text()
    routed = Path(routed_path).read_text()
    found, routed_found = entries(text), entries(routed)
    new_nets = [line.split("\t")[1] for line in Path(changes_path).read_text().splitlines()
                if line.startswith("new\t")]
    new_nets += Path(pruned_path).with_name("rerouted.txt").read_text().split()
    taps = [line.split() for line in Path(taps_path).read_text().splitlines() if line.strip()]
    additions, current = {}, {}
    for net in new_nets:
        if net not in found or net not in routed_found:
            raise SystemExit(f"metal_eco: new net {net} is missing from a DEF")
        header, statements, _ = split_entry(routed_found[net][2])
        if not statements:
            # A tie net whose every spare went to the change keeps only its tie cell, and a net
            # of one pin needs no wire.
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) <= 1:
                continue
            raise SystemExit(f"metal_eco: net {net} has no wires after routing")
        additions.setdefault(net, []).extend(statements)
    for tap, net in taps:
        if tap not in routed_found:
            raise SystemExit(f"metal_eco: tap {tap} is missing from the routed DEF")
        _, statements, _ = split_entry(routed_found[tap][2])
        if not statements:
            raise SystemExit(f"metal_eco: tap {tap} of {net} has no wires after routing")
        if net not in current:
            current[net] = split_entry(found[net][2])[1]
        current[net] = joined_tap(tap, net, current[net], statements)
    edits = []
    for net in set(additions) | set(current):
        begin, end, entry = found[net]
        header, old, tail = split_entry(entry)
        edits.append((begin, end, join_entry(header, current.get(net, old) + additions.get(net, []), tail)))
    pieces, cursor = [], 0
    for begin, end, replacement in sorted(edits):
        pieces += [text[cursor:begin], replacement]
        cursor = end
    pieces.append(text[cursor:])
    Path(out_path).write_text("".join(pieces))
    print(f"metal_eco: wires of {len(new_nets)} new nets and {len(taps)} taps spliced")


# MARKERS
# The scratch routing joins each tap to a pin made of its net's own wires, which stay fixed on the
# net, so the router marks the tap against its own net there. After the splice both are one net.
# Every other marker stops the stage.
MARKER_TYPE = re.compile(r"violation type: (.+)")
MARKER_SOURCES = re.compile(r"\s+srcs:((?:\s+\S+)*)\s*")
MARKER_BOX = re.compile(r"\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) "
                        r"on Layer (\S+)\s*")


def read_markers(path):
    """Markers of a DRC report as the router writes it, and the lines that are not one."""
    lines = Path(path).read_text().splitlines()
    markers, unread, index = [], [], 0
    while index < len(lines):
        kind = MARKER_TYPE.fullmatch(lines[index].strip())
        sources = kind and index + 1 < len(lines) and MARKER_SOURCES.fullmatch(lines[index + 1])
        box = sources and index + 2 < len(lines) and MARKER_BOX.fullmatch(lines[index + 2])
        if not box:
            if lines[index].strip():
                unread.append(index + 1)
            index += 1
            continue
        markers.append({"line": index + 1, "type": kind.group(1), "sources": sources.group(1).split(),
                        "box": tuple(float(box.group(i)) for i in range(1, 5)), "layer": box.group(5)})
        index += 3
    return markers, unread


def layer_widths(path):
    widths, layer = {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def tap_pins(text, taps):
    """Each tap's pin boxes in the scratch routing, in um, by layer."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {tap: [] for tap in taps}
    start, end = section(text, "PINS")
    for match in re.finditer(r"\n\s*- (\S+) \+ NET (\S+) .*?;", text[start:end], re.S):
        if match.group(2) not in found:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(0))
        if place.group(3) != "N":
            raise SystemExit(f"metal_eco: pin {match.group(1)} is turned {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        for box in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(0)):
            x0, y0, x1, y1 = (int(box.group(i)) for i in range(2, 6))
            found[match.group(2)].append((box.group(1), ((x + x0) / units, (y + y0) / units,
                                                          (x + x1) / units, (y + y1) / units)))
    return found


def tap_shapes(text, taps, widths):
    """Each tap's pin boxes and wires, with the wires at their layer's width."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = tap_pins(text, taps)
    routed = entries(text)
    for tap in taps:
        if tap not in routed:
            raise SystemExit(f"metal_eco: tap {tap} is missing from the routed DEF")
        for statement in split_entry(routed[tap][2])[1]:
            for layer, (x0, y0, x1, y1) in shapes(statement):
                half = widths.get(layer, 0.0) / 2 * units
                found[tap].append((layer, ((x0 - half) / units, (y0 - half) / units,
                                           (x1 + half) / units, (y1 + half) / units)))
    return found


def at_pin(nets, marker, layers, taps, tap_of, pins_of, routed):
    """The tap on whose pin a marker lies, against shapes that the scratch routing held."""
    if len(nets) != 2:
        return None
    for one, other in (nets, nets[::-1]):
        for tap in [one] if one in taps else tap_of.get(one, []):
            if other in taps or other in routed or other == taps[tap]:
                continue
            if any(layer in layers and touches(box, marker["box"]) for layer, box in pins_of[tap]):
                return tap
    return None


def judge_markers(markers, taps, shapes_of, pins_of=None, routed=None):
    """The markers that are not a tap on its own net, each with the reason.

    The tap's pin is a wire taken from its net, so the pin and the net's remaining shapes can show
    a corner or a line end that the whole net does not have. A marker of the tap or its net
    against a net that the scratch routing held, on that pin, is counted with the tap's own."""
    tap_of = defaultdict(list)
    for tap, net in sorted(taps.items()):
        tap_of[net].append(tap)
    faults, own = [], {}
    for marker in markers:
        nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
        owners = {taps.get(net, net) for net in nets}
        where = "%s on %s at (%.3f %.3f) - (%.3f %.3f), %s" % (
            marker["type"], marker["layer"], *marker["box"], " ".join(marker["sources"]) or "no source")
        layers = {marker["layer"]}
        cut = re.fullmatch(r"V(\d+)", marker["layer"])
        if cut:
            layers = {f"M{cut.group(1)}", f"M{int(cut.group(1)) + 1}"}
        if not nets or len(nets) != len(marker["sources"]):
            faults.append(f"line {marker['line']}: {where}: a source that is not a net")
        elif len(owners) == 1 and next(iter(owners)) in tap_of:
            # A net with several taps: the marker is the tap's whose pin or wires it lies on.
            candidates = tap_of[next(iter(owners))]
            tap = next((tap for tap in candidates if any(
                layer in layers and touches(box, marker["box"]) for layer, box in shapes_of[tap])), candidates[0])
            if cut:
                # Cuts of one net must keep their spacing too, so this one stays after the splice.
                faults.append(f"line {marker['line']}: {where}: a cut of {tap} beside a cut of its own net")
            elif not any(layer in layers and touches(box, marker["box"]) for layer, box in shapes_of[tap]):
                faults.append(f"line {marker['line']}: {where}: off the pin and wires of {tap}")
            else:
                own[tap] = own.get(tap, 0) + 1
        elif pins_of is not None and at_pin(nets, marker, layers, taps, tap_of, pins_of, routed):
            tap = at_pin(nets, marker, layers, taps, tap_of, pins_of, routed)
            own[tap] = own.get(tap, 0) + 1
        else:
            faults.append(f"line {marker['line']}: {where}: not a tap on its own net")
    return faults, own


def markers(report_path, taps_path, routed_path, tech_lef, faults_path=None):
    if not Path(report_path).exists():
        raise SystemExit(f"metal_eco: no DRC report {report_path} from the scratch routing")
    taps = dict(line.split() for line in Path(taps_path).read_text().splitlines() if line.strip())
    found, unread = read_markers(report_path)
    faults = [f"line {line}: not read as part of a marker" for line in unread]
    text = Path(routed_path).read_text()
    shapes_of = tap_shapes(text, taps, layer_widths(tech_lef))
    routed = {name for name, entry in entries(text).items() if "ROUTED" in entry[2]}
    judged, own = judge_markers(found, taps, shapes_of, tap_pins(text, taps), routed)
    faults += judged
    counts = ", ".join(f"{tap} on {taps[tap]} {count}" for tap, count in sorted(own.items())) or "none"
    print(f"metal_eco: {len(found)} router markers in the scratch routing, {sum(own.values())} of them "
          f"a tap on its own net ({counts})")
    for fault in faults:
        print(f"metal_eco: marker {fault}")
    # The taps in a fault are written out, so that another routing can join them elsewhere.
    named = [name for fault in faults for name in re.findall(r"net:([^\s:]+)", fault)]
    tapped = sorted({taps[name] for name in named if name in taps} | {name for name in named if name in taps.values()})
    if faults_path:
        Path(faults_path).write_text("".join(f"{net}\n" for net in tapped))
    if faults:
        raise SystemExit(f"metal_eco: markers FAIL, {len(faults)} in {report_path} are not a tap on its own net")


# HELD LAYERS
# What holding M5 to M9 costs each net that the stage routed: its wire on the ECO's layers against
# the half-perimeter of the pins that the wire joins. A tap joins its new pins to the net's own
# wires, so its join point counts as a pin.
def pin_centres(paths):
    """Each master's size and the centre of each pin's shapes, in um from its origin."""
    sizes, centres = {}, defaultdict(dict)
    for path in paths:
        master = pin = None
        boxes = []
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin, boxes = words[1], []
            elif words[0] == "RECT" and pin:
                boxes.append([float(v) for v in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                if boxes:
                    centres[master][pin] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, centres


def placed_pin(component, pin, sizes, centres, units):
    master, x, y, orientation = component
    if pin not in centres.get(master, {}):
        raise SystemExit(f"metal_eco: no shape for pin {pin} of {master}")
    px, py = centres[master][pin]
    width, height = sizes[master]
    flips = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
    if orientation not in flips:
        raise SystemExit(f"metal_eco: a {master} is turned {orientation}")
    fx, fy = flips[orientation]
    return x / units + fx, y / units + fy


def wire_figures(statements, units):
    """Wire length in um on each layer and the number of vias; patches are no wire."""
    lengths, vias = defaultdict(float), 0
    for statement in statements:
        if "RECT" in statement:
            continue
        vias += len(re.findall(r"\sVIA\d\d\b", statement))
        for layer, (x0, y0, x1, y1) in shapes(statement):
            lengths[layer] += ((x1 - x0) + (y1 - y0)) / units
    return lengths, vias


def held(eco_dir, *lefs):
    eco = Path(eco_dir)
    text = (eco / "routed.def").read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = section(text, "COMPONENTS")
    components = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end]):
        components[match.group(1).replace("\\", "")] = (
            match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    sizes, centres = pin_centres(lefs)
    routed = entries(text)
    taps = dict(line.split() for line in (eco / "taps.txt").read_text().splitlines() if line.strip())
    kinds = {line.split("\t")[1]: "new" for line in (eco / "changes.txt").read_text().splitlines()
             if line.startswith("new\t")}
    kinds.update((net, "rerouted") for net in (eco / "rerouted.txt").read_text().split())
    slack = dict(line.split("\t") for line in (eco / "slack.tsv").read_text().splitlines() if line.strip())
    anchors = tap_pins(text, taps)

    rows = []
    for name in sorted(kinds) + sorted(taps):
        net, kind = (taps[name], "tap") if name in taps else (name, kinds[name])
        header, statements, _ = split_entry(routed[name][2])
        points = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header):
            if instance == "PIN":
                continue
            points.append(placed_pin(components[instance.replace("\\", "")], pin, sizes, centres, units))
        if kind == "tap" and points:
            # The join: the end of the tap's wire on the net's own wires that lies nearest the new pins.
            middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            ends = []
            for statement in statements:
                for layer, (x0, y0, x1, y1) in shapes(statement):
                    for x, y in ((x0 / units, y0 / units), (x1 / units, y1 / units)):
                        if any(layer == pin_layer and touches((x, y, x, y), box) for pin_layer, box in anchors[name]):
                            ends.append((abs(x - middle[0]) + abs(y - middle[1]), x, y))
            if ends:
                points.append(min(ends)[1:])
        lengths, vias = wire_figures(statements, units)
        length = sum(value for layer, value in lengths.items() if layer in ("M1", "M2", "M3", "M4"))
        spread = (max(p[0] for p in points) - min(p[0] for p in points) +
                  max(p[1] for p in points) - min(p[1] for p in points)) if points else 0.0
        ratio = "%.2f" % (length / spread) if spread > 0 else "-"
        rows.append((net, kind, len(points), length, spread, ratio, vias, slack.get(net, "-")))

    with open(eco / "held_layers.tsv", "w") as handle:
        handle.write("net\tkind\tpins\tlength_m1_m4_um\thalf_perimeter_um\tratio\tvias\tsetup_slack_ss_ps\n")
        for row in rows:
            handle.write("%s\t%s\t%d\t%.2f\t%.2f\t%s\t%d\t%s\n" % row)
    length = sum(row[3] for row in rows)
    spread = sum(row[4] for row in rows)
    timed = [(float(row[7]), row[0]) for row in rows if row[7] not in ("-", "untimed")]
    worst = min(timed) if timed else None
    ratios = [(float(row[5]), row[0]) for row in rows if row[5] != "-"]
    print(f"metal_eco: held layers: {len(rows)} nets routed on M1 to M4, {length:.1f} um of wire against "
          f"{spread:.1f} um of pin half-perimeter ({length / spread if spread else 0:.2f}), "
          f"{sum(row[6] for row in rows)} vias")
    print("metal_eco: held layers: worst setup slack through them %s, largest ratio %s" % (
        "%+.1f ps (%s)" % worst if worst else "none, no path is timed",
        "%.2f (%s)" % max(ratios) if ratios else "none"))


if __name__ == "__main__":
    step, *arguments = sys.argv[1:]
    {"prune": prune, "splice": splice, "markers": markers, "held": held}[step](*arguments)
