#!/usr/bin/env python3
"""Port registers of the code-load and epoch inputs"""

import argparse
import re
import sys
from collections import defaultdict

import trace_chains

PORTS = re.compile(r"(load_valid|load_addr\[\d+\]|load_data\[\d+\]|epoch_strobe|epoch_tag\[\d+\])$")
SEQUENTIAL_CELLS = re.compile(r"sg13g2_(s?df|dl[lh]|s?lgcp)\w*$")
KIT_CELLS = re.compile(r"sg13g2_\w+$")
LOGIC_OUTPUTS = ("X", "Y")


def fan_out(net, nets, cells):
    """Registers whose D pin the net reaches through logic, and the other pins where the cone ends."""
    registers = set()
    ends = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            cell, pins = cells[instance]
            if SEQUENTIAL_CELLS.match(cell):
                if pin == "D":
                    registers.add(instance)
                else:
                    ends.add(f"{instance}/{pin} ({cell})")
            elif KIT_CELLS.match(cell):
                pending.extend(pins[output] for output in LOGIC_OUTPUTS if output in pins)
            else:
                ends.add(f"{instance}/{pin} ({cell})")
    return registers, ends


def scope_of(instance, pin):
    """Hierarchical name of an instance's pin below the bench's dut."""
    parts = []
    for part in instance.split("/"):
        parts.append(part + " " if part.startswith("\\") else part)
    return "dut." + ".".join(parts) + "." + pin


def display_name(instance):
    return instance.replace("\\", "")


def find(netlists, top):
    """Each input bit's registers, every register's cell and faults that make the list unusable."""
    modules = trace_chains.parse_netlist(netlists)
    if top not in modules:
        return None, None, [f"no module {top}"]
    nets, cells, ports = trace_chains.flatten(modules, top)
    faults = []
    reached = {}
    inputs = [name for name in ports if PORTS.match(name)]
    if not inputs:
        faults.append("no code-load or epoch input port")
    for name in inputs:
        registers, ends = fan_out(ports[name], nets, cells)
        reached[name] = sorted(registers)
        for end in sorted(ends):
            faults.append(f"{name} reaches {end}, which is no register's D pin")
        if not registers:
            faults.append(f"{name} reaches no register")
        for register in registers:
            if "SCE" not in cells[register][1] or "CLK" not in cells[register][1]:
                faults.append(f"{name} reaches {register} ({cells[register][0]}), which has no scan enable")
    return reached, cells, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog include with the register checks")
    parser.add_argument("--report", help="one 'PORT REGISTER' a line")
    args = parser.parse_args()

    print(f"port registers: reading {' '.join(args.netlists)}")
    reached, cells, faults = find(args.netlists, args.top)
    if reached is None:
        for fault in faults:
            print(f"port registers: FAIL {fault}")
        return 1

    # Collect the registers once each
    registers = sorted({register for found in reached.values() for register in found})
    sources = defaultdict(list)
    for name, found in reached.items():
        for register in found:
            sources[register].append(name)
    if len(registers) < len(reached):
        faults.append(f"{len(registers)} registers for {len(reached)} input bits")
    for register in registers:
        print(f"port registers: {display_name(register)} ({cells[register][0]}) from {', '.join(sources[register])}")
    print(f"port registers: {len(reached)} input bits reach {len(registers)} registers")

    # Write one edge check a register
    with open(args.out, "w") as out:
        out.write(f"localparam int PORT_REGISTERS = {len(registers)};\n")
        out.write(f"localparam int PORT_INPUTS = {len(reached)};\n")
        out.write("function automatic string port_register_name(int index);\n  case (index)\n")
        for index, register in enumerate(registers):
            out.write(f'    {index}: return "{display_name(register)}";\n')
        out.write('    default: return "";\n  endcase\nendfunction\n')
        for index, register in enumerate(registers):
            out.write(f"always @(posedge {scope_of(register, 'CLK')}) port_edge({index}, {scope_of(register, 'SCE')});\n")
    if args.report:
        with open(args.report, "w") as report:
            for name in reached:
                for register in reached[name]:
                    report.write(f"{name} {display_name(register)}\n")

    for fault in faults:
        print(f"port registers: FAIL {fault}")
    if not faults:
        print("port registers: every input bit reaches a scan register")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
