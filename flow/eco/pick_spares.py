#!/usr/bin/env python3
"""Spare choice for a metal-only change"""

import argparse
import sys

import numpy


def read_rows(path, width):
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != width:
                sys.exit(f"pick_spares: FAIL, {path}: cannot read '{line.strip()}'")
            rows.append(words)
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("cells", help="NAME X Y REGISTER for every standard cell that is not a spare")
parser.add_argument("spares", help="NAME ROLE X Y for every spare")
parser.add_argument("needs", help="GATE ROLE X Y DISTANCE: the gates of the change, each with the place it serves and\n"
                    "the farthest spare from it that its timing allows, in um")
parser.add_argument("--gate-limit", type=float, default=200.0)
parser.add_argument("--flop-limit", type=float, default=400.0)
parser.add_argument("--out", required=True)
options = parser.parse_args()

cells = read_rows(options.cells, 4)
places = numpy.array([[float(row[1]), float(row[2])] for row in cells])
registers = numpy.array([row[3] == "1" for row in cells])
spares = read_rows(options.spares, 4)
needs = read_rows(options.needs, 5)
if not len(places) or not spares or not needs:
    sys.exit("pick_spares: FAIL, no cells, spares or gates to place")


# Measure the farthest cell from the spares of a role that are left
# The spares taken become logic, so they are measured too.
def reach(role, taken):
    left = [(float(row[2]), float(row[3])) for row in spares if row[1] == role and row[0] not in taken]
    targets = places[registers] if role == "dff" else places
    used = [(float(row[2]), float(row[3])) for row in spares if row[0] in taken and row[1] != "dff"]
    if used and role != "dff":
        targets = numpy.vstack([targets, numpy.array(used)])
    if not left:
        return float("inf")
    nearest = numpy.full(len(targets), numpy.inf)
    for x, y in left:
        nearest = numpy.minimum(nearest, numpy.abs(targets[:, 0] - x) + numpy.abs(targets[:, 1] - y))
    return float(nearest.max())


# Take for each gate the nearest spare of its role, within the distance that timing allows, whose use keeps
# the reach of the spares left within the limit
# Where every such spare would break the reach, the one that lengthens it least is taken and the miss is
# printed, since the spare report then fails on it.
taken = set()
choices = []
misses = 0
for gate, role, x, y, farthest in needs:
    limit = options.flop_limit if role == "dff" else options.gate_limit
    before = reach(role, taken)
    candidates = sorted((abs(float(row[2]) - float(x)) + abs(float(row[3]) - float(y)), row[0])
                        for row in spares if row[1] == role and row[0] not in taken)
    candidates = [(distance, name) for distance, name in candidates if distance <= float(farthest)]
    if not candidates:
        sys.exit(f"pick_spares: FAIL, no {role} spare for {gate} within {farthest} um")
    chosen = None
    for distance, name in candidates:
        after = reach(role, taken | {name})
        if after <= limit:
            chosen = (name, distance, after)
            break
    verdict = ""
    if chosen is None:
        chosen = min(((name, distance, reach(role, taken | {name})) for distance, name in candidates),
                     key=lambda entry: (round(entry[2], 1), entry[1]))
        verdict = f", MISS: over {limit} um"
        misses += 1
    taken.add(chosen[0])
    choices.append((gate, role, *chosen, before))
    print(f"pick_spares: {gate} {role} {chosen[0]} at {chosen[1]:.1f} um, reach {before:.1f} -> {chosen[2]:.1f} um"
          f"{verdict}")
print(f"pick_spares: {len(choices)} spares chosen, {misses} break the reach of their role")

with open(options.out, "w") as stream:
    for gate, role, name, distance, after, before in choices:
        stream.write(f"{gate} {name} {distance:.1f} {before:.1f} {after:.1f}\n")
