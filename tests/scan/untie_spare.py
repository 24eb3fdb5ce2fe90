#!/usr/bin/env python3
"""Netlist copy with one spare flip-flop half tied"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--pin", default="SCE", help="input of the spare flip-flop to leave open")
    args = parser.parse_args()

    # Find the first spare flip-flop and open one of its inputs
    text = open(args.netlist).read()
    flop = re.search(r"\bsg13g2_sdfrbpq_1\s+(spare_[fg]\d+_dff\d+)\s*\(", text)
    if not flop:
        print(f"untie: FAIL, no spare flip-flop in {args.netlist}")
        return 1
    end = text.index(");", flop.end())
    pin = re.compile(r"\.%s\(([^()]*)\)" % re.escape(args.pin)).search(text, flop.end(), end)
    if not pin or not pin.group(1).strip():
        print(f"untie: FAIL, {flop.group(1)}/{args.pin} is not connected in {args.netlist}")
        return 1
    text = text[:pin.start(1)] + text[pin.end(1):]
    open(args.out, "w").write(text)
    print(f"untie: {flop.group(1)}/{args.pin} left open in {args.out}, was {pin.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
