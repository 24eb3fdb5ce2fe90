#!/usr/bin/env python3
"""Layout delays for a generic gate netlist"""

import argparse
import random
import re
import sys
from collections import defaultdict

GATES = {
    "$_BUF_": ("gate_buffer", ["A"]),
    "$_NOT_": ("gate_inverter", ["A"]),
    "$_AND_": ("gate_and", ["A", "B"]),
    "$_NAND_": ("gate_nand", ["A", "B"]),
    "$_OR_": ("gate_or", ["A", "B"]),
    "$_NOR_": ("gate_nor", ["A", "B"]),
    "$_XOR_": ("gate_xor", ["A", "B"]),
    "$_XNOR_": ("gate_xnor", ["A", "B"]),
    "$_ANDNOT_": ("gate_and_not", ["A", "B"]),
    "$_ORNOT_": ("gate_or_not", ["A", "B"]),
    "$_MUX_": ("gate_mux", ["A", "B", "S"]),
}

# Flip-flops: model, wired pins, reset value
FLOPS = {
    "$_DFF_P_": ("flop", ["D"], None),
    "$_DFFE_PP_": ("flop_enable", ["D", "E"], None),
    "$_DFF_PN0_": ("flop_reset", ["D", "R"], 0),
    "$_DFF_PN1_": ("flop_reset", ["D", "R"], 1),
    "$_DFFE_PN0P_": ("flop_enable_reset", ["D", "E", "R"], 0),
    "$_DFFE_PN1P_": ("flop_enable_reset", ["D", "E", "R"], 1),
}

KEPT = ("sg13g2_", "RM_IHPSG13_")

HEADER = re.compile(r"^(\s*)(\\?\S+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*(/\*.*?\*/\s*)?\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def span(text):
    low, high = (float(value) for value in text.split(":"))
    if not 0.0 <= low <= high:
        raise argparse.ArgumentTypeError(f"bad range {text}")
    return low, high


def draw(rng, limits):
    return round(rng.uniform(*limits), 3)


def read_cells(lines):
    """Find each cell instance: its line, type, name and pin nets"""
    cells = []
    index = 0
    while index < len(lines):
        match = HEADER.match(lines[index])
        if not match or match.group(2) in ("module", "input", "output", "wire", "reg", "assign"):
            index += 1
            continue
        kind = match.group(2).lstrip("\\")
        pins = {}
        end = index + 1
        while end < len(lines) and lines[end].strip() != ");":
            pin = PIN.match(lines[end])
            if not pin:
                sys.exit(f"layout delays: FAIL, unparsed pin line {end + 1}: {lines[end].strip()}")
            pins[pin.group(1)] = pin.group(2).strip()
            end += 1
        if end == len(lines):
            sys.exit(f"layout delays: FAIL, cell at line {index + 1} has no end")
        cells.append({"line": index, "kind": kind, "name": match.group(3).strip(), "pins": pins,
                      "indent": match.group(1)})
        index = end + 1
    return cells


def worst_arrival(cells, delays):
    """Latest arrival at a flip-flop's wired pin, from flip-flop outputs and ports"""
    drivers = {}
    readers = defaultdict(list)
    for number, cell in enumerate(cells):
        if cell["kind"] in GATES:
            drivers[cell["pins"]["Y"]] = number
            for pin in GATES[cell["kind"]][1]:
                readers[cell["pins"][pin]].append(number)
    arrival = {}

    def net_arrival(net):
        if net not in drivers:
            return launch.get(net, 0.0)
        return arrival[drivers[net]]

    launch = {}
    for number, cell in enumerate(cells):
        if cell["kind"] in FLOPS:
            launch[cell["pins"]["Q"]] = delays[number]["CLOCK_TO_Q"]

    # Settle the gates in order of their inputs
    waiting = {number: sum(1 for pin in GATES[cells[number]["kind"]][1] if cells[number]["pins"][pin] in drivers)
               for number in drivers.values()}
    ready = [number for number, count in waiting.items() if count == 0]
    while ready:
        number = ready.pop()
        cell = cells[number]
        arrival[number] = max(net_arrival(cell["pins"][pin]) for pin in GATES[cell["kind"]][1]) \
            + delays[number]["DELAY"]
        for reader in readers[cell["pins"]["Y"]]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(arrival) != len(waiting):
        sys.exit(f"layout delays: FAIL, {len(waiting) - len(arrival)} gates sit in a loop")

    worst = (0.0, "")
    for number, cell in enumerate(cells):
        if cell["kind"] not in FLOPS:
            continue
        for pin in FLOPS[cell["kind"]][1]:
            if pin == "R":
                continue
            time = net_arrival(cell["pins"][pin]) + delays[number][f"{pin}_WIRE"]
            if time > worst[0]:
                worst = (time, f"{cell['name']}.{pin}")
    return worst


def port_declarations(lines, header):
    """The port list and the input and output lines of the netlist's module"""
    end = header
    while not lines[end].rstrip().endswith(");"):
        end += 1
    ports = " ".join(lines[header:end + 1])
    ports = ports[ports.index("(") + 1:ports.rindex(")")]
    names = [name.strip() for name in ports.split(",")]
    declarations = [line for line in lines[end + 1:] if re.match(r"^\s*(input|output)\b", line)]
    if len(declarations) != len(names):
        sys.exit(f"layout delays: FAIL, {len(names)} ports but {len(declarations)} port declarations")
    return names, declarations


def wrapper(top, names, declarations, layouts):
    """A module that takes the layout as a parameter"""
    text = [f"module {top}_layout #(parameter int LAYOUT = 0) ({', '.join(names)});"]
    text += declarations
    text.append("  case (LAYOUT)")
    for layout in range(layouts):
        connections = ", ".join(f".{name}({name})" for name in names)
        text.append(f"    {layout}: begin : g_seed")
        text.append(f"      {top}_seed_{layout + 1} u_slice ({connections});")
        text.append("    end")
    text.append("  endcase")
    text.append("endmodule")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--layouts", type=int, default=12, help="layouts, drawn from seeds 1 to N")
    parser.add_argument("--gate", type=span, default=(0.02, 0.12), help="gate delay range, ns")
    parser.add_argument("--clock-to-q", type=span, default=(0.06, 0.16), help="flip-flop delay range, ns")
    parser.add_argument("--wire", type=span, default=(0.0, 0.1), help="data, enable and reset wire range, ns")
    parser.add_argument("--period", type=float, default=7.692, help="the longest path must fit in it, ns")
    options = parser.parse_args()
    if options.layouts < 1:
        sys.exit("layout delays: FAIL, no layouts")

    with open(options.netlist) as source:
        lines = source.read().split("\n")
    cells = read_cells(lines)
    counts = defaultdict(int)
    for cell in cells:
        counts[cell["kind"]] += 1
        if cell["kind"] not in GATES and cell["kind"] not in FLOPS and not cell["kind"].startswith(KEPT):
            sys.exit(f"layout delays: FAIL, no model for cell {cell['kind']} ({cell['name']})")
    gates = sum(count for kind, count in counts.items() if kind in GATES)
    flops = sum(count for kind, count in counts.items() if kind in FLOPS)
    kept = len(cells) - gates - flops
    if gates == 0 or flops == 0:
        sys.exit(f"layout delays: FAIL, {gates} gates and {flops} flip-flops in {options.netlist}")
    print(f"layout delays: {options.netlist}: {gates} gates, {flops} flip-flops, {kept} kit cells and banks")

    # Draw every layout's delays, one seed a layout
    layouts = []
    for seed in range(1, options.layouts + 1):
        rng = random.Random(seed)
        delays = []
        for cell in cells:
            if cell["kind"] in GATES:
                delays.append({"DELAY": draw(rng, options.gate)})
            elif cell["kind"] in FLOPS:
                values = {"CLOCK_TO_Q": draw(rng, options.clock_to_q)}
                for pin in FLOPS[cell["kind"]][1]:
                    values[f"{pin}_WIRE"] = draw(rng, options.wire)
                delays.append(values)
            else:
                delays.append({})
        worst, endpoint = worst_arrival(cells, delays)
        if worst > options.period:
            sys.exit(f"layout delays: FAIL, seed {seed}: {worst:.3f} ns to {endpoint} exceeds the period")
        print(f"layout delays: seed {seed}: longest path {worst:.3f} ns, to {endpoint}")
        layouts.append(delays)

    header = next((number for number, line in enumerate(lines) if line.startswith("module ")), None)
    if header is None:
        sys.exit(f"layout delays: FAIL, no module in {options.netlist}")
    top = lines[header].split()[1].split("(")[0]
    names, declarations = port_declarations(lines, header)

    # Give each cell its model and delays, one module a layout
    with open(options.out, "w") as netlist:
        for seed, delays in enumerate(layouts, start=1):
            changed = list(lines)
            changed[header] = changed[header].replace(f"module {top}", f"module {top}_seed_{seed}", 1)
            for cell, values in zip(cells, delays):
                if cell["kind"] in FLOPS:
                    model, _, reset_value = FLOPS[cell["kind"]]
                elif cell["kind"] in GATES:
                    model, reset_value = GATES[cell["kind"]][0], None
                else:
                    continue
                words = [f".{key}({value:.3f})" for key, value in values.items()]
                if reset_value is not None:
                    words.append(f".VALUE(1'b{reset_value})")
                changed[cell["line"]] = f"{cell['indent']}{model} #({', '.join(words)}) {cell['name']} ("
            netlist.write("\n".join(changed) + "\n")
        netlist.write("\n".join(wrapper(top, names, declarations, options.layouts)) + "\n")
    print(f"layout delays: wrote {options.out}, {options.layouts} layouts of {top} in {top}_layout")


if __name__ == "__main__":
    main()
