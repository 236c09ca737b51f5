#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# NETLIST
class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = defaultdict(dict)         # instance -> pin -> nets
        self.loads = defaultdict(list)        # net -> (instance, pin)
        self.aliases = defaultdict(list)      # assign source net -> target nets
        with open(path) as handle:
            tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S))
        self._parse(tokens)

    def _net(self, tokens, index):
        name = name_of(tokens[index])
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            name += "[" + tokens[index + 1] + "]"
            index += 3
        return name, index

    def _nets(self, tokens, index):
        if tokens[index] == ")":
            return [], index
        if tokens[index] != "{":
            name, index = self._net(tokens, index)
            return [name], index
        names = []
        index += 1
        while tokens[index] != "}":
            name, index = self._net(tokens, index)
            names.append(name)
            if tokens[index] == ",":
                index += 1
        return names, index + 1

    def _parse(self, tokens):
        index = tokens.index(";") + 1
        count = len(tokens)
        while index < count:
            word = tokens[index]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                index = tokens.index(";", index) + 1
            elif word == "assign":
                target, index = self._net(tokens, index + 1)
                source, index = self._net(tokens, index + 1)
                self.aliases[source].append(target)
                index += 1
            else:
                master = word
                instance = name_of(tokens[index + 1])
                self.masters[instance] = master
                index += 3
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    nets, index = self._nets(tokens, index + 3)
                    self.pins[instance][pin] = nets
                    for net in nets:
                        self.loads[net].append((instance, pin))
                    index += 1
                index += 2

    def stops(self, net):
        """Scan inputs and scan-out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            match = PORT_BIT.match(current)
            if match and match.group(1) == "scan_out":
                found.append(("port", int(match.group(2)), inversions))
            for target in self.aliases.get(current, []):
                pending.append((target, inversions))
            for instance, pin in self.loads.get(current, []):
                master = self.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
                    for output in self.pins[instance].get("Y", []):
                        pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found


# PIN SIDES
def west_pins(path, names):
    """Names of the given pins whose shapes touch the west edge of the die."""
    die_west = None
    west = set()
    with open(path) as handle:
        current = None
        shape = None
        in_pins = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die_west = int(words[2])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = words[1] if words[1] in names else None
            elif in_pins and current and "LAYER" in words:
                start = words.index("LAYER") + 2
                shape = int(words[start + 1])
            elif in_pins and current and ("FIXED" in words or "PLACED" in words):
                start = words.index("FIXED" if "FIXED" in words else "PLACED") + 2
                if die_west is not None and shape is not None and int(words[start]) + shape == die_west:
                    west.add(current)
    return west


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    plain = sorted(name for name, master in netlist.masters.items() if re.match(r"^(DFF|DHL|DLL)", master))
    errors = []
    owner = {}
    rows = []

    # CHAINS
    for chain in range(arguments.chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        while True:
            stops = netlist.stops(net)
            if len(stops) != 1:
                where = f"scan_in[{chain}]" if length == 0 else f"flop {length} ({previous})"
                errors.append(f"chain {chain}: {where} reaches {len(stops)} scan inputs or outputs")
                break
            kind, target, hop_inversions = stops[0]
            inversions += hop_inversions
            if kind == "port":
                if target != chain:
                    errors.append(f"chain {chain}: ends on scan_out[{target}]")
                break
            if target in owner:
                errors.append(f"chain {chain}: flop {target} already on chain {owner[target]}")
                break
            owner[target] = chain
            length += 1
            inversions += 1
            previous = target
            outputs = netlist.pins[target].get("QN", [])
            if len(outputs) != 1:
                errors.append(f"chain {chain}: flop {target} has no QN net")
                break
            net = outputs[0]
        rows.append((chain, length, inversions % 2))
        print(f"chain {chain:2d}: {length} flops, {inversions} inversions")

    # COVERAGE
    missing = sorted(flops - owner.keys())
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if plain:
        errors.append(f"{len(plain)} flops or latches without scan, first {plain[0]}")
    ports = {f"scan_{side}[{chain}]" for side in ("in", "out") for chain in range(arguments.chains)}
    off_west = sorted(ports - west_pins(arguments.def_file, ports))
    if off_west:
        errors.append(f"scan pins off the west edge: {' '.join(off_west)}")
    print(f"{len(flops)} scan flops, {len(owner)} on chains, longest chain {max(row[1] for row in rows)}")

    if errors:
        for error in errors[:20]:
            print(f"ERROR: {error}")
        print("SCAN_CHAINS FAIL")
        sys.exit(1)

    with open(arguments.out, "w") as handle:
        for chain, length, parity in rows:
            handle.write(f"{chain} {length} {parity}\n")
    print("SCAN_CHAINS PASS")


if __name__ == "__main__":
    main()
