#!/usr/bin/env python3
"""Netlist copy with two chain wires swapped"""

import argparse
import re
import sys

import trace_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--position", type=int, default=10)
    args = parser.parse_args()

    # Find a flip-flop in each of the first two chains
    modules = trace_chains.parse_netlist([args.netlist])
    nets, cells, ports = trace_chains.flatten(modules, args.top)
    output_ports = {name: net for name, net in ports.items() if name.startswith("scan_out[")}
    picked = []
    for chain in (0, 1):
        result, error = trace_chains.trace(chain, nets, cells, ports, output_ports)
        if error:
            print(f"swap: FAIL {error}")
            return 1
        picked.append(result["flops"][args.position + chain])

    # Swap their shift data wires in the text
    # Only flat netlists are changed, so each instance name stands once in the file.
    text = open(args.netlist).read()
    wires = []
    spans = []
    for name in picked:
        local = name.split("/")[-1]
        start = text.index(f" {local} ")
        match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start)
        wires.append(match.group(1))
        spans.append(match.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    if spans[0] > spans[1]:
        wires.reverse()
    text = text[:first_start] + wires[1] + text[first_end:second_start] + wires[0] + text[second_end:]
    open(args.out, "w").write(text)
    print(f"swap: SCD of {picked[0]} and {picked[1]} swapped in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
