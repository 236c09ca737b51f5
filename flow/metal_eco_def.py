"""Wiring side of the metal-only ECO, on DEF as the layout tool writes it (one shape a statement)."""

import re
import sys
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
    edits, removed_total = [], 0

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
    print(f"metal_eco: {len(rerouted)} nets to route again whole, and {removed_total} wire statements "
          f"trimmed or cleared")


# SPLICE
def splice(pruned_path, routed_path, changes_path, taps_path, out_path):
    text = Path(pruned_path).read_text()
    routed = Path(routed_path).read_text()
    found, routed_found = entries(text), entries(routed)
    new_nets = [line.split("\t")[1] for line in Path(changes_path).read_text().splitlines()
                if line.startswith("new\t")]
    new_nets += Path(pruned_path).with_name("rerouted.txt").read_text().split()
    taps = [line.split() for line in Path(taps_path).read_text().splitlines() if line.strip()]
    additions = {}
    for net in new_nets:
        if net not in found or net not in routed_found:
            raise SystemExit(f"metal_eco: new net {net} is missing from a DEF")
        _, statements, _ = split_entry(routed_found[net][2])
        if not statements:
            raise SystemExit(f"metal_eco: net {net} has no wires after routing")
        additions.setdefault(net, []).extend(statements)
    for tap, net in taps:
        if tap not in routed_found:
            raise SystemExit(f"metal_eco: tap {tap} is missing from the routed DEF")
        _, statements, _ = split_entry(routed_found[tap][2])
        if not statements:
            raise SystemExit(f"metal_eco: tap {tap} of {net} has no wires after routing")
        additions.setdefault(net, []).extend(statements)
    edits = []
    for net, statements in additions.items():
        begin, end, entry = found[net]
        header, old, tail = split_entry(entry)
        edits.append((begin, end, join_entry(header, old + statements, tail)))
    pieces, cursor = [], 0
    for begin, end, replacement in sorted(edits):
        pieces += [text[cursor:begin], replacement]
        cursor = end
    pieces.append(text[cursor:])
    Path(out_path).write_text("".join(pieces))
    print(f"metal_eco: wires of {len(new_nets)} new nets and {len(taps)} taps spliced")


if __name__ == "__main__":
    step, *arguments = sys.argv[1:]
    {"prune": prune, "splice": splice}[step](*arguments)
