#!/usr/bin/env python3
"""Net of a given function in a netlist"""

import argparse
import re
import sys


def read_functions(path):
    # Read each combinational cell's output functions from the Liberty
    functions = {}
    text = open(path).read()
    for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = found.group(1)
        end = text.find("\n  cell (", found.end())
        body = text[found.end():end if end > 0 else len(text)]
        if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
            continue
        outputs = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if function:
                outputs[pin.group(1)] = function.group(1)
        if outputs:
            functions[name] = outputs
    return functions


def read_netlist(path):
    # Read every instance as cell, name and pin-to-net map
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def python_form(function):
    # Liberty operators in Python's bitwise form, which has the same precedence
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--start", required=True, help="INSTANCE/PIN whose input cone is searched")
    parser.add_argument("--leaf", action="append", default=[], metavar="NAME=NET",
                        help="a net that the function reads, by the name that the function gives it")
    parser.add_argument("--function", required=True, help="Python expression over the leaf names")
    parser.add_argument("--depth", type=int, default=8, help="levels of the cone searched")
    options = parser.parse_args()

    functions = read_functions(options.liberty)
    leaves = dict(entry.split("=", 1) for entry in options.leaf)

    # Note each net's driver
    drivers = {}
    connected = set()
    start_net = None
    instance_name, start_pin = options.start.rsplit("/", 1)
    for cell, name, pins in read_netlist(options.netlist):
        if name == instance_name:
            start_net = pins.get(start_pin)
        connected.update(pins.values())
        for pin, net in pins.items():
            if cell in functions and pin in functions[cell]:
                drivers[net] = (cell, name, pin, pins)
    if start_net is None:
        sys.exit(f"find_net: FAIL, no pin {options.start} in {options.netlist}")
    for name, net in leaves.items():
        if net not in connected:
            sys.exit(f"find_net: FAIL, leaf {name} names {net}, which no pin in {options.netlist} joins")

    # Give every leaf its column of the truth table
    count = len(leaves)
    rows = 1 << count
    full = (1 << rows) - 1
    columns = {}
    for index, name in enumerate(leaves):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        columns[leaves[name]] = column
    wanted = 0
    for row in range(rows):
        values = {name: bool(row >> index & 1) for index, name in enumerate(leaves)}
        if eval(options.function, {}, values):
            wanted |= 1 << row

    # Evaluate a net over the leaves, or give None where it reads anything else
    memo = {}

    def evaluate(net, depth):
        if net in columns:
            return columns[net]
        if net in memo:
            return memo[net]
        if depth == 0 or net not in drivers:
            return None
        cell, name, pin, pins = drivers[net]
        values = {}
        for input_pin in re.findall(r"[A-Za-z_]\w*", functions[cell][pin]):
            value = evaluate(pins.get(input_pin, ""), depth - 1)
            if value is None:
                memo[net] = None
                return None
            values[input_pin] = value
        value = eval(python_form(functions[cell][pin]), {}, values) & full
        memo[net] = value
        return value

    # Search the cone from the start, nearest nets first
    seen = {start_net}
    level = [start_net]
    found = []
    for depth in range(options.depth + 1):
        for net in level:
            value = evaluate(net, 16)
            if value == wanted:
                found.append((depth, 0, net, "true"))
            elif value == full ^ wanted:
                found.append((depth, 1, net, "inverted"))
        following = []
        for net in level:
            if net not in drivers or net in columns:
                continue
            cell, name, pin, pins = drivers[net]
            for input_pin in re.findall(r"[A-Za-z_]\w*", functions[cell][pin]):
                source = pins.get(input_pin)
                if source and source not in seen:
                    seen.add(source)
                    following.append(source)
        level = following
    if not found:
        sys.exit(f"find_net: FAIL, no net within {options.depth} levels of {options.start} is {options.function}")
    depth, _, net, polarity = min(found)
    print(f"find_net: {net} {polarity}, {depth} levels before {options.start}, "
          f"{len(found)} nets of that function or its inverse")
    print(f"{net} {polarity}")


if __name__ == "__main__":
    main()
