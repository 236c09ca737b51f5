"""Netlist side of the metal-only ECO: the patch logic and the spares that take it."""

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}

# Spare kinds by master prefix, with their pins as the library names them.
KINDS = {
    "TIEHIx1": "const1", "TIELOx1": "const0",
    "NAND2x1": "nand", "NOR2x1": "nor", "INVx1": "inv", "AOI21x1": "aoi", "OAI21x1": "oai",
    "AO22x1": "ao", "XOR2x1": "xor", "XNOR2x1": "xnor", "BUFx2": "buf",
}

# A kind with no free spare left is built from others. Each entry lists gates as
# (kind, output, inputs), with the gate's own pins as names and t* as inner nets.
COMPOSITIONS = {
    "buf": [("inv", "t0", ["A"]), ("inv", "Y", ["t0"])],
    "inv": [("nand", "Y", ["A", "A"])],
    "nand": [("oai", "Y", ["A", "A", "B"])],
    "nor": [("aoi", "Y", ["A", "A", "B"])],
    "ao": [("nand", "t0", ["A1", "A2"]), ("nand", "t1", ["B1", "B2"]), ("nand", "Y", ["t0", "t1"])],
    "aoi": [("nand", "t0", ["A1", "A2"]), ("inv", "t1", ["t0"]), ("nor", "Y", ["t1", "B"])],
    "oai": [("nor", "t0", ["A1", "A2"]), ("inv", "t1", ["t0"]), ("nand", "Y", ["t1", "B"])],
    "xor": [("nand", "t0", ["A", "B"]), ("nand", "t1", ["A", "t0"]), ("nand", "t2", ["B", "t0"]),
            ("nand", "Y", ["t1", "t2"])],
    "xnor": [("xor", "t0", ["A", "B"]), ("inv", "Y", ["t0"])],
}
GATE_PINS = {
    "nand": ["A", "B"], "nor": ["A", "B"], "inv": ["A"], "buf": ["A"], "aoi": ["A1", "A2", "B"],
    "oai": ["A1", "A2", "B"], "ao": ["A1", "A2", "B1", "B2"], "xor": ["A", "B"], "xnor": ["A", "B"],
}


# NETLISTS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[().,;\[\]:{}=]")


def parse_verilog(path):
    """Flat gate netlist: ports, and each instance's master and pin nets."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs, instances, assigns = set(), set(), {}, []
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output"):
            names = [t for t in tokens[1:] if t not in ",[]:" and not t.isdigit()]
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            target = inputs if head == "input" else outputs
            for name in names:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    target.update(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
                else:
                    target.add(name)
        elif head == "assign":
            assigns.append((unescape(tokens[1]), unescape(tokens[3])))
        elif head in ("module", "wire", "endmodule") or head.startswith("endmodule"):
            continue
        elif len(tokens) > 2 and tokens[2] == "(":
            pins = {}
            for match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)", statement):
                if match.group(2):
                    pins[match.group(1)] = unescape(match.group(2))
            instances[unescape(tokens[1])] = (head, pins)
    if assigns:
        raise SystemExit(f"eco: {path} has assign statements, which the cone reader does not follow")
    return inputs, outputs, instances


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def parse_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def parse_def_locations(path):
    """Centre of every component, in um."""
    locations, units, in_components = {}, 1000.0, False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
                if match:
                    locations[unescape(match.group(1)).replace("\\", "")] = (
                        int(match.group(3)) / units, int(match.group(4)) / units)
                statement = ""
    return locations


def liberty_functions(paths, masters):
    """Output pins and their functions of the named cells."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        output = False
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    missing = set(masters) - set(functions)
    if missing:
        raise SystemExit(f"eco: no Liberty function for {sorted(missing)}")
    return functions


def drivers_of(instances, directions):
    driver, loads = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads



# SIGNATURES
def all_functions(paths):
    """Output pin functions of every cell in the Liberty files, as Python expressions."""
    import gzip
    functions, cell, pin = {}, None, None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def signatures(netlist, inputs, directions, functions, source_value):
    """The value of every net on the same random vectors, by simulation of the logic cells.

    Register, clock gate and macro outputs and the ports are sources, with one value for each
    name, so that both netlists see the same vectors."""
    import numpy
    values = {}
    driver = {}
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)
    for port in inputs:
        values[port] = source_value(("port", port))
    order = []
    state = {}
    for start in list(driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values or state.get(net) == 2:
                stack.pop()
                continue
            name, pin = driver.get(net, (None, None))
            master = netlist[name][0] if name else ""
            if name is None or SEQUENTIAL.match(master) or pin not in functions.get(master, {}):
                if name is None:
                    values[net] = source_value(("net", net))
                else:
                    values[net] = source_value(("tie", master) if master.split("_")[0] in TIE else ("cell", name, pin))
                state[net] = 2
                stack.pop()
                continue
            if state.get(net) == 1:
                order.append(net)
                state[net] = 2
                stack.pop()
                continue
            state[net] = 1
            for input_pin, input_net in netlist[name][1].items():
                if directions[master].get(input_pin) == "INPUT" and state.get(input_net) != 2 and input_net not in values:
                    stack.append(input_net)
    for net in order:
        name, pin = driver[net]
        master, pins = netlist[name]
        scope = {p: values.get(n) for p, n in pins.items() if directions[master].get(p) == "INPUT"}
        if any(v is None for v in scope.values()):
            continue
        values[net] = eval(functions[master][pin], {}, scope) if scope else None
    return values

# CONES
def cones(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    directions = parse_lef_directions(args.lefs)
    base_inputs, base_outputs, base = parse_verilog(args.base)
    new_inputs, new_outputs, new = parse_verilog(args.new)
    if base_inputs != new_inputs or base_outputs - {f"scan_out[{i}]" for i in range(64)} != \
            new_outputs - {f"scan_out[{i}]" for i in range(64)}:
        raise SystemExit("eco: the ports of the two netlists differ")
    base_driver, base_loads = drivers_of(base, directions)
    new_driver, _ = drivers_of(new, directions)

    patterns = [line.strip() for line in Path(args.registers).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    def matches(name, pattern):
        # Register names hold brackets, so a line is a glob only where it has * or ?.
        return name == pattern or (("*" in pattern or "?" in pattern) and fnmatch.fnmatchcase(name, pattern))

    changed = sorted(name for name, (master, _) in new.items()
                     if SEQUENTIAL.match(master) and master.startswith("DFF")
                     and any(matches(name, p) for p in patterns))
    if not changed:
        raise SystemExit("eco: no register of the new netlist matches the list")
    for pattern in patterns:
        if not any(matches(name, pattern) for name in changed):
            raise SystemExit(f"eco: {pattern} matches no register of the new netlist")
    added = [name for name in changed if name not in base]
    for register in added:
        if new[register][1].get("CLK") != "clk":
            raise SystemExit(f"eco: new register {register} is clocked by {new[register][1].get('CLK')}, "
                             "and the spare flops are on the free clock")

    # Boundary nets of the cones, by their base netlist's net. A net that drives the D pin of an
    # unchanged register, or the enable of a clock gate, of the same name in both netlists has the
    # same function in both, so the cone stops there and taps the base's net.
    boundary = {}
    cuts = {}
    enables = set()
    for name, (master, pins) in new.items():
        if not SEQUENTIAL.match(master) or name in changed or name not in base:
            continue
        for pin in ("D", "ENA"):
            if pin in pins and pin in base[name][1]:
                cuts[pins[pin]] = base[name][1][pin]
                if pin == "ENA":
                    enables.add(base[name][1][pin])

    # A new register whose next state equals a net of the base, on 4,096 random vectors of the
    # registers and ports, takes that net as it is. Equivalence checking proves the result.
    import numpy
    cell_functions = all_functions(args.liberty)
    generator = numpy.random.default_rng(7)
    drawn = {}

    def source_value(key):
        if key[0] == "tie":
            return numpy.full(64, numpy.uint64(0xFFFFFFFFFFFFFFFF if key[1].startswith("TIEHI") else 0))
        if key[0] == "cell":
            key = ("cell", re.sub(r"(_copy\d+)+$", "", key[1]), key[2])
        if key not in drawn:
            drawn[key] = generator.integers(0, 2**63, 64, dtype=numpy.uint64) * 2 + \
                generator.integers(0, 2, 64, dtype=numpy.uint64)
        return drawn[key]

    base_values = signatures(base, base_inputs, directions, cell_functions, source_value)
    new_values = signatures(new, new_inputs, directions, cell_functions, source_value)
    by_value = defaultdict(list)
    for net, value in base_values.items():
        if value is not None and net in base_driver and not SEQUENTIAL.match(base[base_driver[net][0]][0]):
            by_value[value.tobytes()].append(net)

    def strength(net):
        match = re.search(r"x(\d+)(?:p(\d+))?_", base[base_driver[net][0]][0])
        return (float(match.group(1) + "." + (match.group(2) or "0")) if match else 0.0, -len(base_loads.get(net, [])))

    for register in added:
        data = new[register][1]["D"]
        value = new_values.get(data)
        if value is None or not value.any() or not (~value).any():
            continue
        matches = by_value.get(value.tobytes(), [])
        if matches:
            cuts[data] = max(matches, key=strength)
            print(f"eco: {register} takes the base's net {cuts[data]} as its next state")

    def base_net_of(net):
        if net in boundary:
            return boundary[net]
        if net in cuts:
            target = cuts[net]
        elif net in new_inputs:
            target = input_net(net)
        elif net in new_driver:
            instance, pin = new_driver[net]
            master = new[instance][0]
            if master.split("_")[0] in TIE:
                target = f"const:{TIE[master.split('_')[0]]}"
            elif instance in added:
                # The spare flops have QN alone, so a new register must be read from QN too.
                if pin != "QN":
                    raise SystemExit(f"eco: new register {instance} is read from {pin}, and the spare flops have QN alone")
                target = f"flop:{instance}"
            elif instance in base:
                target = base[instance][1].get(pin)
                if target is None:
                    raise SystemExit(f"eco: {instance}/{pin} has no net in the base netlist")
            else:
                raise SystemExit(f"eco: {instance} drives the cone but is in neither netlist as a register")
        elif re.fullmatch(r"\d+'[bh][01]", net):
            target = f"const:{net[-1]}"
        else:
            raise SystemExit(f"eco: net {net} has no driver")
        boundary[net] = target
        return target

    def input_net(port):
        # The input port's buffer, where the flow placed one, gives the net to tap.
        loads = base_loads.get(port, [])
        if len(loads) == 1 and base[loads[0][0]][0].startswith("BUF"):
            return base[loads[0][0]][1]["Y"]
        return port

    # Each changed register that the base holds gets a patch: its new next state is the base's
    # D net XOR the difference of the two functions. The difference often leaves out inputs that
    # both share, such as the register's own output, so the base's timing on them stays as it is.
    # A new register takes its whole cone.
    def trace(netlist, driver, roots, stop, cut=()):
        cells, seen = set(), set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            master = netlist[source[0]][0] if source else ""
            if source is None or SEQUENTIAL.match(master) or master.split("_")[0] in TIE or net in cut:
                stop(net)
                continue
            cells.add(source[0])
            for pin, input_name in netlist[source[0]][1].items():
                if directions[master].get(pin) == "INPUT":
                    stack.append(input_name)
        return cells

    new_roots = {register: new[register][1]["D"] for register in changed}
    new_cells = trace(new, new_driver, new_roots.values(), base_net_of, cuts)

    base_boundary = {}

    # A register copy of the flow (NAME_copyN) holds its original's state, so its output is read
    # as the original's net on the same pin. Taken as an input of its own, it hides the patch point
    # of every register whose D gate reads the copy.
    def original_net(net):
        instance, pin = base_driver[net]
        original = re.sub(r"(_copy\d+)+$", "", instance)
        if original != instance and original in base and base[original][1].get(pin):
            return base[original][1][pin]
        return net

    def base_stop(net):
        source = base_driver.get(net)
        master = base[source[0]][0] if source else ""
        if master.split("_")[0] in TIE:
            base_boundary[net] = f"const:{TIE[master.split('_')[0]]}"
        elif source is None and net not in base_inputs:
            raise SystemExit(f"eco: base net {net} has no driver")
        elif net in base_inputs:
            base_boundary[net] = input_net(net)
        else:
            base_boundary[net] = original_net(net)

    kept = [register for register in changed if register not in added]
    old_roots = {register: base[register][1]["D"] for register in kept}
    old_cells = trace(base, base_driver, old_roots.values(), base_stop)

    # Both cones as logic of their own, from the cells' Liberty functions, over the base's nets
    # at their boundary. Synthesis maps the outputs onto the spare kinds.
    functions = liberty_functions(args.liberty, {new[c][0] for c in new_cells} | {base[c][0] for c in old_cells})
    variables = {}
    for target in sorted(set(boundary.values()) | set(base_boundary.values())):
        variables[target] = "1'b" + target[-1] if target.startswith("const:") else f"b{len(variables)}"
    inputs = sorted((v, t) for t, v in variables.items() if not v.startswith("1'b"))
    names = {}

    def local(prefix, net, bound):
        if net in bound:
            return variables[bound[net]]
        key = (prefix, net)
        if key not in names:
            names[key] = f"{prefix}{len(names)}"
        return names[key]

    def body(netlist, cells, prefix, bound):
        lines = []
        for cell in sorted(cells):
            master, pins = netlist[cell]
            for pin, function in functions[master].items():
                if pin not in pins:
                    continue
                expression = re.sub(r"[A-Za-z_]\w*", lambda m: local(prefix, pins[m.group(0)], bound), function)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                lines.append(f"  assign {local(prefix, pins[pin], bound)} = {expression};")
        return lines

    # DEEPER PATCH POINT
    # An XOR at a register's D pin lengthens every path into it, the port paths too. Where one
    # input net of the base's D gate can carry the whole difference instead, the patch goes on
    # that gate's pins, and the difference may ignore each input (ports first) whose value does
    # not matter wherever the gate passes that net on. This is judged on random vectors, and
    # equivalence checking proves the result.
    VARIABLE = re.compile(r"(?<!')\bb\d+\b")
    LOCAL = re.compile(r"\b[no]\d+\b")
    port_nets = {input_net(port) for port in new_inputs} | set(new_inputs)

    def evaluate(expression, values, memo):
        def value_of(name):
            if name not in memo:
                memo[name] = values[name] if name in values else evaluate(all_expressions[name], values, memo)
            return memo[name]
        text = expression.replace("1'b0", "ZERO").replace("1'b1", "ONE")
        scope = {name: value_of(name) for name in set(re.findall(r"[A-Za-z_]\w*", text)) - {"ZERO", "ONE"}}
        scope["ZERO"] = values["__zero"]
        scope["ONE"] = ~values["__zero"]
        return eval(text, {}, scope)

    def closure(expression):
        needed, stack = set(), LOCAL.findall(expression)
        while stack:
            name = stack.pop()
            if name not in needed and name in all_expressions:
                needed.add(name)
                stack += LOCAL.findall(all_expressions[name])
        return sorted(needed)

    def patch_point(register, new_value, old_value):
        import numpy
        count = 1 << 15
        generator = numpy.random.default_rng(1)
        values = {v: generator.integers(0, 2, count).astype(bool) for v in variables.values() if v.startswith("b")}
        values["__zero"] = numpy.zeros(count, dtype=bool)
        memo = {}
        expression = f"{new_value} ^ {old_value}"
        difference = evaluate(expression, values, memo)
        gate, _ = base_driver[old_roots[register]]
        master, pins = base[gate]
        output = next(p for p in pins if directions[master].get(p) == "OUTPUT")
        function = functions[master][output].replace("!", "~").replace("*", "&").replace("+", "|")
        gate_inputs = {p: n for p, n in pins.items() if directions[master].get(p) == "INPUT"}
        pin_values = {p: evaluate(local("o", n, base_boundary), values, memo) for p, n in gate_inputs.items()}
        support = set(VARIABLE.findall(expression + " " + " ".join(all_expressions[n] for n in closure(expression))))
        order = sorted(support, key=lambda v: (targets[v] not in port_nets, int(v[1:])))
        # The net takes the form n OP t, with t the new value it must carry wherever the gate
        # passes it on (OR and AND reuse the net where that is enough), reduced one input at a time.
        best = None
        for net in sorted(set(gate_inputs.values())):
            def gate_value(level):
                scope = {p: (numpy.full(count, level) if gate_inputs[p] == net else v) for p, v in pin_values.items()}
                return eval(re.sub(r"[A-Za-z_]\w*", lambda m: f"scope['{m.group(0)}']", function))
            passes = gate_value(True) != gate_value(False)
            if numpy.any(difference & ~passes):
                continue
            here = local("o", net, base_boundary)
            present = evaluate(here, values, memo)
            required = present ^ difference
            for form, operator in (("xor", "^"), ("or", "|"), ("and", "&")):
                start_expression = expression if form == "xor" else f"{here} ^ ({expression})"
                def holds(value):
                    combined = {"xor": present ^ value, "or": present | value, "and": present & value}[form]
                    return not numpy.any((combined != required) & passes)
                if not holds(evaluate(start_expression, values, {})):
                    continue
                dropped = {}
                for variable in order:
                    for level in (False, True):
                        trial = dict(values)
                        for held, held_level in list(dropped.items()) + [(variable, level)]:
                            trial[held] = numpy.full(count, held_level)
                        if holds(evaluate(start_expression, trial, {})):
                            dropped[variable] = level
                            break
                kept = support - set(dropped)
                score = (len([v for v in kept if targets[v] in port_nets]), len(kept), form != "xor")
                if best is None or score < best[0]:
                    best = (score, net, sorted([gate, p] for p, n in gate_inputs.items() if n == net), dropped,
                            form, operator, start_expression, here)
        if best is None or best[0][0] and best[0][0] == len([v for v in support if targets[v] in port_nets]):
            return None
        _, net, pins_on_net, dropped, form, operator, start_expression, here = best
        constants = {v: "1'b" + ("1" if level else "0") for v, level in dropped.items()}
        prefix = f"p{len(outputs)}"
        rename = lambda text: LOCAL.sub(lambda m: prefix + m.group(0),
                                        VARIABLE.sub(lambda m: constants.get(m.group(0), m.group(0)), text))
        patch_lines = [f"  assign {prefix}{name} = {rename(all_expressions[name])};"
                       for name in closure(start_expression)]
        if net not in variables:
            variables[net] = f"b{len(variables)}"
            targets[variables[net]] = net
        value = f"{variables[net]} {operator} ({rename(start_expression)})"
        return net, pins_on_net, {targets[v]: int(level) for v, level in dropped.items()}, patch_lines, value, form

    lines = body(new, new_cells, "n", boundary) + body(base, old_cells, "o", base_boundary)
    all_expressions = {m.group(1): m.group(2) for m in (re.match(r"\s*assign (\S+) = (.*);", l) for l in lines)}
    targets = {v: t for t, v in variables.items()}
    outputs = {}
    extra_wires = []
    for index, register in enumerate(changed):
        new_value = local("n", new_roots[register], boundary)
        if register in old_roots:
            old_value = local("o", old_roots[register], base_boundary)
            point = patch_point(register, new_value, old_value)
            if point:
                net, pins, dropped, patch_lines, value, form = point
                lines += patch_lines
                extra_wires += [line.split()[1] for line in patch_lines]
                lines.append(f"  assign d{index} = {value};")
                outputs[f"d{index}"] = {"register": register, "patch": "net", "old": net, "pins": pins,
                                        "form": form, "ignored": dropped}
                print(f"eco: {register} is patched at net {net} on {' '.join('/'.join(p) for p in pins)}, "
                      f"as the net {form.upper()} a function that ignores {len(dropped)} inputs")
                continue
            lines.append(f"  assign d{index} = {new_value} ^ {old_value};")
            outputs[f"d{index}"] = {"register": register, "patch": "xor", "old": old_roots[register]}
        else:
            lines.append(f"  assign d{index} = {new_value};")
            outputs[f"d{index}"] = {"register": register, "patch": "whole"}
    inputs = sorted((v, t) for t, v in variables.items() if not v.startswith("1'b"))
    header = ["module eco_cone(" + ", ".join([v for v, _ in inputs] + list(outputs)) + ");"]
    header += [f"  input {v};" for v, _ in inputs] + [f"  output {d};" for d in outputs]
    header += [f"  wire {w};" for w in sorted(names.values()) + extra_wires]
    (out / "cone.v").write_text("\n".join(header + lines + ["endmodule"]) + "\n")

    record = {
        "changed": changed, "added": added,
        "boundary": {v: t for v, t in inputs},
        "outputs": outputs,
        "cone_cells": len(new_cells), "base_cone_cells": len(old_cells),
        "enables": sorted(target for _, target in inputs if target in enables),
    }
    (out / "cone.json").write_text(json.dumps(record, indent=1) + "\n")
    tapped = sorted(net for net in boundary if net in cuts)
    print(f"eco: {len(changed)} registers ({len(added)} new), {len(new_cells)} cells in their new cones and "
          f"{len(old_cells)} in the base's, {len(inputs)} boundary nets, {len(tapped)} of them at unchanged "
          f"registers' or clock gates' inputs")


# ASSIGNMENT
def parse_mapped(path):
    """The cone after mapping: gates by kind, and the nets that drive the outputs."""
    text = Path(path).read_text()
    gates, assigns, constants = [], {}, {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        assigns[unescape(match.group(1))] = unescape(match.group(2))
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        kind = KINDS.get(master.split("_")[0])
        if kind is None:
            raise SystemExit(f"eco: mapping left {master}, which no spare kind takes")
        pins = {p: unescape(n) for p, n in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(3))}
        if kind.startswith("const"):
            constants[next(iter(pins.values()))] = "1'b" + kind[-1]
            continue
        gates.append({"kind": kind, "output": pins.pop("Y"), "inputs": pins})
    for gate in gates:
        gate["inputs"] = {pin: constants.get(net, net) for pin, net in gate["inputs"].items()}
    assigns = {port: constants.get(net, net) for port, net in assigns.items()}
    for port in list(constants):
        if re.fullmatch(r"d\d+", port):
            assigns[port] = constants[port]
    return gates, assigns


def expand(gates, free_counts):
    """Replace gates whose kind has run out by compositions of other kinds."""
    needed = defaultdict(int)
    for gate in gates:
        needed[gate["kind"]] += 1
    result, serial = [], 0
    queue = list(gates)
    while queue:
        gate = queue.pop(0)
        kind = gate["kind"]
        if needed[kind] <= free_counts.get(kind, 0):
            result.append(gate)
            continue
        if kind not in COMPOSITIONS:
            raise SystemExit(f"eco: no free spare can take a {kind} gate, and none composes it")
        needed[kind] -= 1
        inner = {}
        for part_kind, output, inputs in COMPOSITIONS[kind]:
            def net_of(name):
                if name in gate["inputs"]:
                    return gate["inputs"][name]
                if name == "Y":
                    return gate["output"]
                return inner.setdefault(name, f"eco_c{serial}_{name}")
            part = {"kind": part_kind, "output": net_of(output),
                    "inputs": dict(zip(GATE_PINS[part_kind], [net_of(i) for i in inputs]))}
            needed[part_kind] += 1
            queue.append(part)
        serial += 1
        if serial > 500:
            raise SystemExit(f"eco: no free spare can take a {kind} gate, alone or composed of other kinds")
    return result


def assign(args):
    out = Path(args.out)
    record = json.loads((out / "cone.json").read_text())
    locations = json.loads((out / "locations.json").read_text())
    gates, assigns = parse_mapped(out / "mapped.v")

    spares = defaultdict(list)
    for line in Path(args.spares).read_text().splitlines()[1:]:
        name, kind, master, x, y, state = line.split("\t")
        if state == "free":
            spares[kind].append((name, float(x), float(y)))
    # The patches: a register whose difference is 0 keeps its D net, one whose difference is 1
    # takes its inverse, and the others an XOR of the D net and the difference. A new register
    # takes the cone's output as it is.
    registers, unchanged, patch_pins = {}, [], {}
    for port, output in record["outputs"].items():
        register = output["register"]
        value = assigns.get(port, port)
        if output["patch"] == "whole":
            registers[port] = register
            continue
        if output["patch"] == "net":
            registers[port] = register
            patch_pins[port] = output["pins"]
            continue
        if value == "1'b0":
            unchanged.append(register)
            continue
        patched = f"patch_{port}"
        if "pins" in output:
            patch_pins[patched] = output["pins"]
        if value == "1'b1":
            gates.append({"kind": "inv", "output": patched, "inputs": {"A": "base:" + output["old"]}})
        else:
            gates.append({"kind": "xor", "output": patched, "inputs": {"A": "base:" + output["old"], "B": value}})
        assigns[patched] = patched
        registers[patched] = register
    if unchanged:
        print(f"eco: {len(unchanged)} registers keep their next state: {' '.join(unchanged)}")
    # A base net that would gain more than two pins gains one, a spare buffer that drives the
    # rest, so that the base's loads and the control fanout limit stay near their figures.
    readers = defaultdict(list)
    for gate in gates:
        for pin, net in gate["inputs"].items():
            if net in record["boundary"] and not record["boundary"][net].startswith("flop:"):
                readers[net].append((gate, pin))
    for port, net in list(assigns.items()):
        if net in record["boundary"] and not record["boundary"][net].startswith("flop:"):
            readers[net].append((None, port))
    # A clock gate's enable is timed against the gate's early clock, so a tap on one goes through
    # a spare buffer at the enable's driver too, which keeps the tap's wire off the enable.
    enables = set(record.get("enables", []))
    for net, pins in sorted(readers.items()):
        at_driver = record["boundary"][net] in enables
        if len(pins) <= 2 and not at_driver:
            continue
        buffered = f"eco_buffered_{net}"
        for gate, pin in pins:
            if gate is None:
                assigns[pin] = buffered
            else:
                gate["inputs"][pin] = buffered
        gates.append({"kind": "buf", "output": buffered, "inputs": {"A": net}, "at_driver": at_driver})
        print(f"eco: {record['boundary'][net]} drives {len(pins)} new pins through a spare buffer"
              + (" at its driver, as a clock gate's enable" if at_driver else ""))
    gates = expand(gates, {kind: len(items) for kind, items in spares.items()})

    # Anchors: the place of each boundary net's driver and of each changed register.
    copies = json.loads((out / "copies.json").read_text()) if (out / "copies.json").exists() else {}
    sinks = [locations["register:" + r] for r in registers.values() if "register:" + r in locations]
    middle = (sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks)) if sinks else None
    position = {}
    for port, target in record["boundary"].items():
        if copies.get(port) and middle:
            best = min(copies[port], key=lambda c: math.hypot(c[1] - middle[0], c[2] - middle[1]))
            position[port] = best[1:]
        elif target in locations:
            position[port] = locations[target]
    taken = set()
    flops = {}
    gate_of_net = {gate["output"]: gate for gate in gates}
    users = defaultdict(list)
    for gate in gates:
        for net in gate["inputs"].values():
            users[net].append(gate)
    sink_places = defaultdict(list)
    for port, register in registers.items():
        net = assigns.get(port, port)
        place = locations.get("register:" + register)
        if place:
            sink_places[net].append(place)

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # New registers first, at the centre of the placed nets that their cones read and of the
    # placed registers that they feed.
    def fan_in(net, seen):
        if net in seen:
            return []
        seen.add(net)
        if net in position:
            return [position[net]]
        gate = gate_of_net.get(net)
        return [p for n in gate["inputs"].values() for p in fan_in(n, seen)] if gate else []

    def fan_out(net, seen):
        if net in seen:
            return []
        seen.add(net)
        found = list(sink_places.get(net, []))
        for gate in users.get(net, []):
            found += fan_out(gate["output"], seen)
        return found

    assignment = {}
    # Twice, so that a register that feeds other new registers moves towards their places.
    for rounds in range(2):
        for register in record["added"]:
            port = next(p for p, t in record["boundary"].items() if t == f"flop:{register}")
            data = next(assigns.get(p, p) for p, r in registers.items() if r == register)
            if register in flops:
                taken.discard(flops[register][0])
                sink_places[data].remove(flops[register][1:])
                del position[port]
            points = fan_in(data, set()) + fan_out(port, set())
            if not points:
                raise SystemExit(f"eco: new register {register} reads and feeds no placed cell")
            flops[register] = pick(spares["flop"], taken, centre(points))
            position[port] = flops[register][1:]
            sink_places[data].append(flops[register][1:])

    # Gates from the outputs back, each placed between its loads and its placed inputs.
    order = []
    seen = set()

    def visit(net):
        gate = gate_of_net.get(net)
        if gate is None or id(gate) in seen:
            return
        seen.add(id(gate))
        order.append(gate)
        for input_net in gate["inputs"].values():
            visit(input_net)

    for port in registers:
        visit(assigns.get(port, port))
    for gate in gates:
        if id(gate) not in seen:
            raise SystemExit("eco: a mapped gate reaches no output")
    for gate in order:
        points = list(sink_places.get(gate["output"], []))
        points += [position[user["output"]] for user in users.get(gate["output"], []) if user["output"] in position]
        points += [position[n] for n in gate["inputs"].values() if n in position]
        if gate.get("at_driver"):
            # The buffer at an enable's driver may also be an XOR2 or XNOR2 with one input tied, or
            # an AO22 with three, whichever spare lies nearest.
            points = [position[n] for n in gate["inputs"].values() if n in position] or points
            source = gate["inputs"]["A"]
            forms = {"buf": {"A": source}, "xor": {"A": source, "B": "1'b0"}, "xnor": {"A": source, "B": "1'b1"},
                     "ao": {"A1": source, "A2": "1'b1", "B1": "1'b0", "B2": "1'b0"}}
            kind_of = {spare[0]: kind for kind in forms for spare in spares[kind]}
            spare = pick([spare for kind in forms for spare in spares[kind]], taken,
                         centre(points) if points else (0.0, 0.0))
            gate["kind"] = kind_of[spare[0]]
            gate["inputs"] = forms[gate["kind"]]
            assignment[id(gate)] = spare
            position[gate["output"]] = spare[1:]
            continue
        spare = pick(spares[gate["kind"]], taken, centre(points) if points else (0.0, 0.0))
        assignment[id(gate)] = spare
        position[gate["output"]] = spare[1:]

    # EDITS
    edits, listing = [], []
    net_names = {}

    def layout_net(net):
        if net.startswith("base:"):
            return net[5:]
        if net in record["boundary"]:
            target = record["boundary"][net]
            if target.startswith("flop:"):
                return f"qn:{flops[target[5:]][0]}"
            return target
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return f"const:{net[-1]}"
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
            edits.append(f"eco_net {net_names[net]}")
        return net_names[net]

    for register in record["added"]:
        spare = flops[register][0]
        edits.append(f"eco_flop {spare} {tcl_word(register)}")
    def nearest_copy(net, x, y):
        choices = copies.get(net)
        if not choices:
            return layout_net(net)
        return min(choices, key=lambda c: math.hypot(c[1] - x, c[2] - y))[0]

    for gate in order:
        spare, x, y = assignment[id(gate)]
        edits.append(f"eco_untie {spare}")
        for pin, net in sorted(gate["inputs"].items()):
            edits.append(f"eco_connect {spare} {pin} {tcl_word(nearest_copy(net, x, y))}")
        edits.append(f"eco_connect {spare} Y {tcl_word(layout_net(gate['output']))}")
    for port, register in registers.items():
        net = layout_net(assigns.get(port, port))
        inst = flops[register][0] if register in flops else register
        if register in flops:
            edits.append(f"eco_untie {inst}")
        for gate, pin in patch_pins.get(port, [[inst, "D"]]):
            edits.append(f"eco_connect {tcl_word(gate)} {pin} {tcl_word(net)}")

    # Each spare's farthest load: the registers and the spares that its output drives.
    def reach(net, x, y):
        points = list(sink_places.get(net, []))
        points += [assignment[id(user)][1:] for user in users.get(net, [])]
        return max((math.hypot(px - x, py - y) for px, py in points), default=0.0)

    for register in record["added"]:
        spare, x, y = flops[register]
        port = next((p for p, t in record["boundary"].items() if t == f"flop:{register}"), None)
        listing.append((spare, "flop", x, y, reach(port, x, y), register))
    for gate in order:
        spare, x, y = assignment[id(gate)]
        listing.append((spare, gate["kind"], x, y, reach(gate["output"], x, y), layout_net(gate["output"])))
    (out / "edits.tcl").write_text("\n".join(edits) + "\n")
    with open(out / "spares_used.tsv", "w") as handle:
        handle.write("spare\tkind\tx_um\ty_um\tfarthest_load_um\tdrives\n")
        for row in listing:
            handle.write("%s\t%s\t%.3f\t%.3f\t%.1f\t%s\n" % row)
    counts = defaultdict(int)
    for row in listing:
        counts[row[1]] += 1
    print("eco: %d spares used (%s)" % (len(listing), ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))))


# SCAN
def trace_chains(path, directions):
    """Each chain's flops from its scan_in port, with the loads of every hop, by the chain tracer of
    the scan shift check."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tb"))
    import scan_chains
    netlist = scan_chains.Netlist(path)

    # A hop's loads are the pins that read the flop's QN, through buffers and inverters, which
    # themselves do not count. The next flop's SI is one of them.
    def loads(net):
        count, pending, seen = 0, [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            count += len(netlist.aliases.get(current, []))
            pending += netlist.aliases.get(current, [])
            for instance, pin in netlist.loads.get(current, []):
                master = netlist.masters[instance]
                if pin == "A" and (scan_chains.REPEATER.match(master) or scan_chains.INVERTER.match(master)):
                    pending += netlist.pins[instance].get("Y", [])
                elif directions[master].get(pin) == "INPUT":
                    count += 1
        return count

    chains = []
    while netlist.stops(f"scan_in[{len(chains)}]"):
        index = len(chains)
        driver, net, chain = f"scan_in[{index}]", f"scan_in[{index}]", []
        while True:
            stops = netlist.stops(net)
            if len(stops) != 1:
                raise SystemExit(f"eco: {path}: chain {index} reaches {len(stops)} scan inputs after {driver}")
            kind, target, _ = stops[0]
            chain.append((driver, loads(net)))
            if kind == "port":
                break
            if any(target == flop for flop, _ in chain):
                raise SystemExit(f"eco: {path}: chain {index} runs through {target} twice")
            driver = target
            net = netlist.pins[target]["QN"][0]
        chains.append(chain)
    return chains


def scan(args):
    out = Path(args.out)
    directions = parse_lef_directions(args.lefs)
    before = trace_chains(args.base, directions)
    after = trace_chains(args.new, directions)
    used = {}
    for line in (out / "spares_used.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[1] == "flop":
            used[fields[0]] = fields[5]
    place_before = {flop: (index, position) for index, chain in enumerate(before)
                    for position, (flop, _) in enumerate(chain[1:], 1)}
    place_after = {flop: (index, position) for index, chain in enumerate(after)
                   for position, (flop, _) in enumerate(chain[1:], 1)}
    errors = []
    if len(before) != len(after):
        errors.append(f"{len(before)} chains before the change and {len(after)} after")

    lines = ["Chains", "", "chain\tflops_before\tflops_after"]
    for index, (old, new) in enumerate(zip(before, after)):
        lines.append(f"{index}\t{len(old) - 1}\t{len(new) - 1}")
        if [flop for flop, _ in old] != [flop for flop, _ in new]:
            errors.append(f"chain {index} holds other flops or another order after the change")

    lines += ["", "Hops that gain loads", "", "from\tchain\tflop\tloads_before\tloads_after"]
    loads_before = {flop: count for chain in before for flop, count in chain}
    gains = 0
    for index, chain in enumerate(after):
        for position, (flop, count) in enumerate(chain):
            if flop in loads_before and count != loads_before[flop]:
                lines.append(f"{flop}\t{index}\t{position}\t{loads_before[flop]}\t{count}")
                gains += 1
    if not gains:
        lines.append("none")

    lines += ["", "Spare flops used", "", "spare\tregister\tchain_before\tflop_before\tchain_after\tflop_after"]
    for spare, register in sorted(used.items()):
        old, new = place_before.get(spare), place_after.get(spare)
        places = ["%d\t%d" % place if place else "none\tnone" for place in (old, new)]
        lines.append(f"{spare}\t{register}\t{places[0]}\t{places[1]}")
        if old is None or new != old:
            errors.append(f"spare flop {spare} ({register}) left its chain")
    if not used:
        lines.append("none")
    text = "\n".join(lines) + "\n"
    (out / "scan.txt").write_text(text)
    print(text, end="")
    if errors:
        for error in errors:
            print(f"metal_eco: scan: {error}")
        raise SystemExit(f"metal_eco: scan FAIL, {len(errors)} faults")
    print(f"metal_eco: scan: {len(after)} chains as before, {gains} hops gain loads, {len(used)} spare flops in their chains")


def pick(candidates, taken, point):
    best = None
    for spare in candidates:
        if spare[0] in taken:
            continue
        distance = math.hypot(spare[1] - point[0], spare[2] - point[1])
        if best is None or distance < best[0]:
            best = (distance, spare)
    if best is None:
        raise SystemExit("eco: no free spare is left for a gate")
    taken.add(best[1][0])
    return best[1]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["cones", "assign", "scan"])
    parser.add_argument("--base")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--new")
    parser.add_argument("--registers")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--spares")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "cones":
        cones(args)
        locate(args)
    elif args.step == "scan":
        scan(args)
    else:
        assign(args)


def locate(args):
    """Places of the boundary drivers and the changed registers in the base layout."""
    out = Path(args.out)
    record = json.loads((out / "cone.json").read_text())
    components = parse_def_locations(args.def_file)
    _, _, base = parse_verilog(args.base)
    directions = parse_lef_directions(args.lefs)
    driver, _ = drivers_of(base, directions)
    locations = {}
    for target in record["boundary"].values():
        if target in driver and driver[target][0] in components:
            locations[target] = components[driver[target][0]]
    for register in record["changed"]:
        if register in components:
            locations["register:" + register] = components[register]
    (out / "locations.json").write_text(json.dumps(locations, indent=1) + "\n")

    # Copies of each boundary net behind the base's buffers and inverter pairs, where a new
    # gate may tap the signal near itself instead of loading the net at its driver.
    loads = {}
    for name, (master, pins) in base.items():
        for pin, net in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                loads.setdefault(net, []).append((name, master))
    # The flow's register copies count too, so that a new gate keeps to the copy near it and the
    # original's fanout stays as the cloning left it.
    register_copies = {}
    for name, (master, pins) in base.items():
        original = re.sub(r"(_copy\d+)+$", "", name)
        if original != name and SEQUENTIAL.match(master):
            register_copies.setdefault(original, []).append(pins)
    copies = {}
    for port, target in record["boundary"].items():
        if target not in driver:
            continue
        instance, pin = driver[target]
        starts = [target] + [pins[pin] for pins in register_copies.get(instance, []) if pins.get(pin)]
        found, frontier, seen = [], [(net, 0) for net in starts], set(starts)
        while frontier:
            net, parity = frontier.pop()
            if parity == 0 and driver[net][0] in components:
                found.append([net] + list(components[driver[net][0]]))
            for name, master in loads.get(net, []):
                match = re.match(r"(BUF|INV)x", master)
                if not match:
                    continue
                output = base[name][1].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, parity ^ (match.group(1) == "INV")))
        copies[port] = found
    (out / "copies.json").write_text(json.dumps(copies, indent=1) + "\n")


if __name__ == "__main__":
    main()
