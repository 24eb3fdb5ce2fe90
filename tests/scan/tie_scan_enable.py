#!/usr/bin/env python3
"""Netlist copy with a port register's scan enable tied low"""

import argparse
import re
import sys

import port_registers


def read_case(path):
    ports = []
    for line in open(path).read().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] != "port":
            raise ValueError(f"{path}: not a 'port NAME' line: {line}")
        ports.append(words[1])
    if not ports:
        raise ValueError(f"{path} names no port")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--case", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Find the registers of the case's ports
    try:
        ports = read_case(args.case)
    except (OSError, ValueError) as error:
        print(f"tie: FAIL {error}")
        return 1
    reached, _, faults = port_registers.find([args.netlist], args.top)
    if reached is None:
        print(f"tie: FAIL {faults[0]}")
        return 1
    picked = []
    for port in ports:
        if not reached.get(port):
            print(f"tie: FAIL {port} reaches no register in {args.netlist}")
            return 1
        picked.append(reached[port][0])

    # Tie each one's SCE pin low in the text
    # Only flat netlists are changed, so each instance name stands once in the file.
    text = open(args.netlist).read()
    for name in picked:
        start = text.index(f" {name} ")
        match = re.compile(r"\.SCE\(([^()]*)\)").search(text, start)
        text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
        print(f"tie: SCE of {name.lstrip(chr(92))} was on {match.group(1).strip()}, now 1'b0")
    open(args.out, "w").write(text)
    print(f"tie: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
