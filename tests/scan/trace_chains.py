#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import os
import re
import sys
from collections import defaultdict

PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|dlyg)\w*$")
INVERTERS = re.compile(r"sg13g2_inv\w*$")
LATCHES = re.compile(r"sg13g2_dl(lr|h)\w*$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w*$")
RETIME_FLOPS = re.compile(r"sg13g2_dfrbpq\w*$")
CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

# Spare cells by role: cell function, inputs, output
# Spares stand flat at their level's top as spare_f<k>_<role><n> (full
# clusters) and spare_g<k>_<role><n> (no flip-flops).
SPARE_NAME = re.compile(r"spare_([fg])(\d+)_([a-z]+)(\d+)$")
SPARE_CELLS = {
    "inv": (r"sg13g2_inv_\d+", ["A"], "Y"),
    "buf": (r"sg13g2_buf_\d+", ["A"], "X"),
    "dly": (r"sg13g2_dlygate4sd\d_\d+", ["A"], "X"),
    "nand": (r"sg13g2_nand2_\d+", ["A", "B"], "Y"),
    "nor": (r"sg13g2_nor2_\d+", ["A", "B"], "Y"),
    "and": (r"sg13g2_and2_\d+", ["A", "B"], "X"),
    "or": (r"sg13g2_or2_\d+", ["A", "B"], "X"),
    "xor": (r"sg13g2_xor2_\d+", ["A", "B"], "X"),
    "xnor": (r"sg13g2_xnor2_\d+", ["A", "B"], "Y"),
    "aoi": (r"sg13g2_a21oi_\d+", ["A1", "A2", "B1"], "Y"),
    "oai": (r"sg13g2_o21ai_\d+", ["A1", "A2", "B1"], "Y"),
    "mux": (r"sg13g2_mux2_\d+", ["A0", "A1", "S"], "X"),
    "dff": (r"sg13g2_sdfrbpq_\d+", ["D", "SCD", "SCE", "RESET_B", "CLK"], "Q"),
    "tielo": (r"sg13g2_tielo", [], "L_LO"),
    "tiehi": (r"sg13g2_tiehi", [], "L_HI"),
}
TIE_FANOUT = 8
TOP_CLOCK_MUX = "u_stagger.u_top_mux.u_mux"


# Read structural Verilog
def tokenize(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    token = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[()\[\]{}.,;:=#]")
    return [match.group(0) for match in token.finditer(text)]


def parse_range(tokens, i):
    if tokens[i] != "[":
        return None, i
    msb = int(tokens[i + 1])
    lsb = int(tokens[i + 3])
    return (msb, lsb), i + 5


def bits_of(rng):
    if rng is None:
        return [None]
    msb, lsb = rng
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def net_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_expression(tokens, i, widths):
    """Return the bit nets of an expression, most significant first."""
    if tokens[i] == "{":
        bits = []
        i += 1
        while tokens[i] != "}":
            part, i = parse_expression(tokens, i, widths)
            bits.extend(part)
            if tokens[i] == ",":
                i += 1
        return bits, i + 1
    word = tokens[i]
    constant = re.match(r"(\d+)'([bhdoBHDO])([0-9a-fA-FxXzZ_]+)$", word)
    if constant:
        size = int(constant.group(1))
        value = int(constant.group(3).replace("_", "").replace("x", "0").replace("z", "0"),
                    {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()])
        return [f"1'b{(value >> k) & 1}" for k in range(size - 1, -1, -1)], i + 1
    name = word
    i += 1
    if tokens[i] == "[":
        msb = int(tokens[i + 1])
        if tokens[i + 2] == ":":
            lsb = int(tokens[i + 3])
            return [net_name(name, b) for b in bits_of((msb, lsb))], i + 5
        return [net_name(name, msb)], i + 3
    return [net_name(name, b) for b in bits_of(widths.get(name))], i


def parse_netlist(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(open(path).read())
        i = 0
        module = None
        while i < len(tokens):
            word = tokens[i]
            if word == "module":
                module = Module(tokens[i + 1])
                modules[module.name] = module
                i += 2
                if tokens[i] == "(":
                    while tokens[i] != ")":
                        if tokens[i] not in "(,":
                            module.ports.append(tokens[i])
                        i += 1
                while tokens[i] != ";":
                    i += 1
                i += 1
            elif word == "endmodule":
                module = None
                i += 1
            elif word in ("input", "output", "inout", "wire", "reg"):
                rng, i = parse_range(tokens, i + 1)
                while tokens[i] != ";":
                    if tokens[i] != ",":
                        module.widths[tokens[i]] = rng
                    i += 1
                i += 1
            elif word == "assign":
                left, i = parse_expression(tokens, i + 1, module.widths)
                right, i = parse_expression(tokens, i + 1, module.widths)
                module.assigns.extend(zip(left, right))
                i += 1
            elif module is not None and re.match(r"[A-Za-z_\\]", word):
                cell = word
                i += 1
                if tokens[i] == "#":
                    depth = 0
                    i += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[i], 0)
                        i += 1
                        if depth == 0:
                            break
                name = tokens[i]
                i += 2
                pins = {}
                while tokens[i] != ")":
                    if tokens[i] == ".":
                        pin = tokens[i + 1]
                        i += 3
                        if tokens[i] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], i = parse_expression(tokens, i, module.widths)
                        i += 1
                    else:
                        i += 1
                module.instances.append((cell, name, pins))
                i += 2
            else:
                i += 1
    return modules


# Flatten the hierarchy into one graph of nets
class Graph:
    def __init__(self):
        self.parent = {}
        self.pins = []

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def flatten(modules, top, levels=None):
    """Nets, cells and top ports of the flat design; levels, where given, takes each module instance's ports."""
    graph = Graph()
    paths = {}

    def local(path, net):
        if net.startswith("1'b"):
            return net
        return f"{path}/{net}"

    def walk(module, path):
        paths[path] = module
        for left, right in module.assigns:
            graph.union(local(path, left), local(path, right))
        for cell, name, pins in module.instances:
            child_path = f"{path}/{name}" if path else name
            if cell in modules:
                child = modules[cell]
                for pin, bits in pins.items():
                    port_bits = [net_name(pin, b) for b in bits_of(child.widths.get(pin))]
                    for port_bit, bit in zip(port_bits[-len(bits):], bits):
                        graph.union(local(child_path, port_bit), local(path, bit))
                walk(child, child_path)
            else:
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        graph.pins.append((child_path, cell, pin, local(path, bits[0])))

    walk(modules[top], "")
    nets = defaultdict(list)
    cells = {}
    for instance, cell, pin, net in graph.pins:
        nets[graph.find(net)].append((instance, pin))
        cells.setdefault(instance, (cell, {}))[1][pin] = graph.find(net)
    ports = {}
    module = modules[top]
    for port in module.ports:
        for bit in bits_of(module.widths.get(port)):
            ports[net_name(port, bit)] = graph.find(local("", net_name(port, bit)))
    if levels is not None:
        for path, child in paths.items():
            levels[path] = (child.name, {net_name(port, bit): graph.find(local(path, net_name(port, bit)))
                                         for port in child.ports for bit in bits_of(child.widths.get(port))})
    return nets, cells, ports


# Follow one chain from its input port
def successors(net, nets, cells, output_ports, inverted, seen):
    found = []
    for port, port_net in output_ports.items():
        if port_net == net:
            found.append(("port", port, inverted))
    for instance, pin in nets.get(net, []):
        cell, pins = cells[instance]
        if (instance, pin) in seen:
            continue
        if PASS_CELLS.match(cell) and pin == "A":
            seen.add((instance, pin))
            out = pins.get("X", pins.get("Y"))
            if out is not None:
                flip = inverted ^ bool(INVERTERS.match(cell))
                found.extend(successors(out, nets, cells, output_ports, flip, seen))
        elif SCAN_FLOPS.match(cell) and pin == "SCD":
            found.append(("flop", instance, inverted))
        elif RETIME_FLOPS.match(cell) and pin == "D" and instance.startswith("scan_retime_out_"):
            found.append(("flop", instance, inverted))
        elif RETIME_FLOPS.match(cell) and pin == "D" and instance.startswith("scan_lockup_in_"):
            # A falling-edge lockup flip-flop holds its bit for the later groups and adds no stage
            found.append(("latch", instance, inverted))
        elif LATCHES.match(cell) and pin == "D":
            found.append(("latch", instance, inverted))
    return found


def trace(chain, nets, cells, ports, output_ports):
    net = ports[f"scan_in[{chain}]"]
    inverted = False
    flops = []
    latches = []
    visited = set()
    while True:
        found = successors(net, nets, cells, output_ports, inverted, set())
        if len(found) != 1:
            names = ", ".join(name for _, name, _ in found) or "nothing"
            return None, f"chain {chain}: after {len(flops)} flip-flops the net leads to {names}"
        kind, name, inverted = found[0]
        if kind == "port":
            return {"flops": flops, "latches": latches, "end": name, "inverted": inverted}, None
        if name in visited:
            return None, f"chain {chain}: loops back to {name}"
        visited.add(name)
        (flops if kind == "flop" else latches).append(name)
        pins = cells[name][1]
        if "Q" in pins:
            net = pins["Q"]
        elif "Q_N" in pins:
            net = pins["Q_N"]
            inverted = not inverted
        else:
            return None, f"chain {chain}: {name} has no output"


# Judge the spare cells
def split_path(instance):
    prefix, _, leaf = instance.rpartition("/")
    return prefix, leaf.lstrip("\\")


def spare_role(instance, cell):
    match = SPARE_NAME.match(split_path(instance)[1])
    if not match or match.group(3) not in SPARE_CELLS or not re.fullmatch(SPARE_CELLS[match.group(3)][0], cell):
        return None
    if match.group(1) == "g" and match.group(3) == "dff":
        return None
    return match.group(3)


def clock_roots(levels, cells):
    """The net that each level's clock tree grows from: the slice's clk port, the top group's mux output."""
    muxes = {}
    for instance, (cell, pins) in cells.items():
        prefix, leaf = split_path(instance)
        if leaf == TOP_CLOCK_MUX and "X" in pins:
            muxes[prefix] = pins["X"]
    roots = {}
    for path, (module, ports) in levels.items():
        if module == "crs_slice" and "clk" in ports:
            roots[path] = ports["clk"]
        elif module == "crs_top" and path in muxes:
            roots[path] = muxes[path]
    return roots


def clock_depth(net, root, drivers, cells):
    """Cells between a clock pin's net and the root, through buffers and inverters, or -1."""
    for depth in range(64):
        if net == root:
            return depth
        found = drivers.get(net, [])
        if len(found) != 1:
            return -1
        cell, pins = cells[found[0][0]]
        if not CLOCK_CELLS.match(cell) or "A" not in pins:
            return -1
        net = pins["A"]
    return -1


def check_spares(nets, cells, ports, levels, used=frozenset()):
    """Count each level's spares, list what keeps any from being fully tied off, and what keeps a used one from
    being logic."""
    drivers = defaultdict(list)
    for instance, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net].append((instance, pin))
    roots = clock_roots(levels, cells)
    port_nets = set(ports.values())
    # A used spare is logic, but its ties may still serve the spares left
    named = {}
    roles = {}
    counts = defaultdict(lambda: defaultdict(int))
    faults = []
    for instance, (cell, pins) in cells.items():
        prefix, leaf = split_path(instance)
        if not leaf.startswith("spare_"):
            continue
        role = spare_role(instance, cell)
        if role is None or levels.get(prefix, ("",))[0] not in ("crs_slice", "crs_top"):
            if instance not in used:
                faults.append(f"{instance} ({cell}) fits no spare role")
            continue
        named[instance] = role
        if instance in used:
            continue
        roles[instance] = role
        counts[prefix]["flops" if role == "dff" else "ties" if role.startswith("tie") else "gates"] += 1

    def tie_of(net):
        if net is None:
            return "open"
        if net in port_nets:
            return f"on port net {net}"
        found = drivers.get(net, [])
        if len(found) != 1:
            return f"on {net} with {len(found)} drivers"
        source = found[0][0]
        if named.get(source) in ("tielo", "tiehi"):
            return named[source]
        return f"on {net} from {source}"

    def loads_of(instance, role):
        cell, pins = cells[instance]
        out = pins.get(SPARE_CELLS[role][2])
        return [entry for entry in nets.get(out, []) if entry != (instance, SPARE_CELLS[role][2])] if out else []

    def faults_of(instance, role):
        found = []
        cell, pins = cells[instance]
        _, inputs, output = SPARE_CELLS[role]
        out = pins.get(output)
        loads = loads_of(instance, role)
        if out in port_nets:
            found.append(f"{instance}/{output} drives a port")
        if role in ("tielo", "tiehi"):
            if len(loads) > TIE_FANOUT:
                found.append(f"{instance}/{output} drives {len(loads)} pins, over {TIE_FANOUT}")
            for load, pin in loads:
                if load not in named or pin in OUTPUT_PINS:
                    found.append(f"{instance}/{output} drives {load}/{pin}")
            return found
        if loads:
            found.append(f"{instance}/{output} drives {len(loads)} pins")
        for pin in inputs:
            if role == "dff" and pin == "CLK":
                root = roots.get(split_path(instance)[0])
                if root is None or clock_depth(pins.get(pin), root, drivers, cells) < 0:
                    found.append(f"{instance}/CLK is off the clock tree")
                continue
            tie = tie_of(pins.get(pin))
            if tie not in ("tielo", "tiehi"):
                found.append(f"{instance}/{pin} is {tie}")
            elif role == "dff" and tie != ("tiehi" if pin == "RESET_B" else "tielo"):
                found.append(f"{instance}/{pin} is on a {tie} net")
        return found

    for instance, role in roles.items():
        faults.extend(faults_of(instance, role))

    # Hold each used spare to being rewired
    used_faults = []
    for instance in sorted(used):
        role = named.get(instance)
        if role is None:
            used_faults.append(f"{instance} is listed as used but fits no spare role")
        elif not faults_of(instance, role):
            used_faults.append(f"{instance} is listed as used but is still fully tied off")
        elif not loads_of(instance, role) and cells[instance][1].get(SPARE_CELLS[role][2]) not in port_nets:
            used_faults.append(f"{instance} is listed as used but its output drives nothing")
    return counts, faults, used_faults


def read_used(argument, top):
    """The module and the names of one list of used spares, given as FILE or MODULE=FILE, and its faults."""
    module, _, path = argument.rpartition("=")
    module = module or top
    names = []
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return module, path, [], [f"the list of used spares {path} can't be read: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            problems.append(f"line {number} of {path} is not one instance name: {line}")
        elif line in names:
            problems.append(f"{line} is listed twice in {path}")
        else:
            names.append(line)
    return module, path, names, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog include with the chain table")
    parser.add_argument("--report", help="chain report, one 'CHAIN LENGTH' a line")
    parser.add_argument("--spares", type=int, default=int(os.environ.get("SPARE_MINIMUM") or 0),
                        help="fewest spare cells that each level must hold (SPARE_MINIMUM, else 0)")
    parser.add_argument("--used", action="append", default=[],
                        help="list of used spares, FILE for the top module (SPARES_USED) or MODULE=FILE")
    args = parser.parse_args()
    if os.environ.get("SPARES_USED"):
        args.used.insert(0, os.environ["SPARES_USED"])

    print(f"trace: reading {' '.join(args.netlists)}")
    modules = parse_netlist(args.netlists)
    if args.top not in modules:
        print(f"trace: FAIL no module {args.top}")
        return 1
    levels = {}
    nets, cells, ports = flatten(modules, args.top, levels)
    output_ports = {name: net for name, net in ports.items() if name.startswith("scan_out[")}
    chains = len([name for name in ports if name.startswith("scan_in[")])

    # Take the used spares of every instance of their module as logic
    errors = []
    used = set()
    for argument in args.used:
        module, path, names, problems = read_used(argument, args.top)
        errors.extend(problems)
        places = sorted(place for place, (name, _) in levels.items() if name == module)
        if not places:
            errors.append(f"no instance of {module}, which the list {path} is for")
        for name in names:
            instances = [f"{place}/{name}" if place else name for place in places]
            if not all(instance in cells for instance in instances):
                errors.append(f"{name} is listed as used in {path} but is no instance of {module}")
            elif not name.startswith("spare_"):
                errors.append(f"{name} is listed as used in {path} but is no spare")
            else:
                used.update(instances)
        print(f"trace: used spares of {module}: {len(names)} listed in {path}, traced as logic in "
              f"{len(places)} {'instance' if len(places) == 1 else 'instances'}")
    spare_flops = {name for name, (cell, _) in cells.items()
                   if SCAN_FLOPS.match(cell) and split_path(name)[1].startswith("spare_") and name not in used}
    scan_flops = {name for name, (cell, _) in cells.items() if SCAN_FLOPS.match(cell)} - spare_flops
    print(f"trace: {len(cells)} cells, {len(scan_flops)} scan flip-flops, {len(spare_flops)} spare flip-flops, {chains} chains")

    # Trace every chain
    table = []
    owner = {}
    for chain in range(chains):
        result, error = trace(chain, nets, cells, ports, output_ports)
        if error:
            errors.append(error)
            table.append((0, 0))
            continue
        for flop in result["flops"]:
            if flop in owner:
                errors.append(f"chain {chain}: {flop} is also in chain {owner[flop]}")
            owner[flop] = chain
        if result["end"] != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: ends at {result['end']}")
        table.append((len(result["flops"]), int(result["inverted"])))
        print(f"trace: chain {chain}: {len(result['flops'])} flip-flops, {len(result['latches'])} latches, "
              f"ends at {result['end']}{', inverted' if result['inverted'] else ''}")

    # Check that every scan flip-flop is in a chain
    missing = sorted(scan_flops - set(owner))
    if missing:
        errors.append(f"{len(missing)} scan flip-flops in no chain, first {missing[0]}")

    # Check that the spares are fully tied off and in no chain
    counts, faults, used_faults = check_spares(nets, cells, ports, levels, used)
    chained = sorted(spare_flops & set(owner))
    if chained:
        faults.append(f"{len(chained)} spare flip-flops in a chain, first {chained[0]}")
    for path, (module, _) in sorted(levels.items()):
        if module not in ("crs_slice", "crs_top"):
            continue
        count = counts.get(path, {})
        total = sum(count.values())
        print(f"trace: spares in {path or module}: {total} ({count.get('flops', 0)} flip-flops, "
              f"{count.get('gates', 0)} gates, {count.get('ties', 0)} ties), "
              f"{'not fully tied off' if faults else 'fully tied off'}")
        if total < args.spares:
            errors.append(f"{path or module} holds {total} spare cells where at least {args.spares} are expected")
    for fault in faults[:20]:
        errors.append(fault)
    if faults:
        errors.append(f"{len(faults)} spare faults, the spares are not fully tied off")
    errors.extend(used_faults[:20])

    # Write the table for the bench
    lengths = [length for length, _ in table]
    if args.report:
        with open(args.report, "w") as report:
            for chain, length in enumerate(lengths):
                report.write(f"{chain} {length}\n")
    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {chains};\n")
        out.write(f"localparam int LONGEST = {max(lengths, default=0)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(inv) for _, inv in table) + "};\n")
    if lengths:
        print(f"trace: lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flip-flops in chains")

    for error in errors:
        print(f"trace: FAIL {error}")
    if not errors:
        print("trace: every chain traced")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
