#!/usr/bin/env python3
"""Workload figures against their limits"""

import argparse
import re
import sys

# Limits of the sustained workload
LIMITS = {
    "samples_per_cycle": ("min", 128.0),
    "starved_cycles": ("max", 0.0),
    "epoch_latency_cycles": ("max", 15.0),
}


def main():
    parser = argparse.ArgumentParser(description="Read the workload run's figures and hold them to their limits")
    parser.add_argument("log")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the figures and the bench's verdict
    with open(options.log) as stream:
        text = stream.read()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.MULTILINE)}
    problems = []
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        problems.append("the bench did not print BENCH PASS")

    # Hold each figure to its limit
    lines = []
    for name, (kind, bound) in LIMITS.items():
        if name not in figures:
            problems.append(f"no figure {name}")
            continue
        value = figures[name]
        passed = value >= bound if kind == "min" else value <= bound
        lines.append(f"{name} {value:g} {'at least' if kind == 'min' else 'at most'} {bound:g} {'met' if passed else 'MISSED'}")
        if not passed:
            problems.append(f"{name} {value:g} against {bound:g}")
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(f"workload: {line}" for line in lines))

    if problems:
        print("workload: FAIL, " + "; ".join(problems))
        return 1
    print("workload: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
