#!/usr/bin/env python3
"""Spare cluster sites"""
import argparse
import sys

import numpy as np


def read_points(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != columns:
                sys.exit(f"spare sites: {path}:{number}: expected {columns} fields, read '{line.strip()}'")
            rows.append([float(field) for field in fields])
    if not rows:
        sys.exit(f"spare sites: {path} holds no points")
    return np.array(rows)


def bins(points, size):
    keys = np.unique(np.floor(points / size).astype(np.int64), axis=0)
    return (keys + 0.5) * size


def reach(targets, site):
    return np.abs(targets[:, 0] - site[0]) + np.abs(targets[:, 1] - site[1])


def bands(targets, gap):
    # Split the cells into horizontal bands wherever no cell stands for the given height
    ys = np.unique(targets[:, 1])
    edges = [ys[0]]
    for low, high in zip(ys[:-1], ys[1:]):
        if high - low > gap:
            edges += [low, high]
    edges.append(ys[-1])
    found = []
    for low, high in zip(edges[0::2], edges[1::2]):
        inside = targets[(targets[:, 1] >= low) & (targets[:, 1] <= high)]
        found.append((inside[:, 0].min(), low, inside[:, 0].max(), high))
    return found


def sweep(targets, candidates, radius):
    # Cover a band from west to east
    # Each new site must reach the westmost uncovered cell, and of those sites the one that leaves the
    # uncovered frontier furthest east is taken, as in the interval cover. A band of cells is near enough
    # to a line for this to beat the largest-gain choice, which puts every site on the band's centre line.
    uncovered = np.ones(len(targets), dtype=bool)
    picked = []
    while uncovered.any():
        left = np.where(uncovered)[0]
        first = targets[left[np.lexsort((targets[left, 1], targets[left, 0]))[0]]]
        near = np.where(reach(candidates, first) <= radius)[0]
        if not len(near):
            return picked, first
        local = targets[left[targets[left, 0] <= first[0] + 4 * radius]]
        best, best_key = None, None
        for index in near:
            inside = reach(local, candidates[index]) <= radius
            rest = local[~inside]
            key = (rest[:, 0].min() if len(rest) else np.inf, int(inside.sum()), -index)
            if best_key is None or key > best_key:
                best, best_key = int(index), key
        picked.append(best)
        uncovered &= reach(targets, candidates[best]) > radius
    return picked, None


def cover(targets, candidates, radius, chosen, pool=None):
    # Add the candidate that reaches the most uncovered targets, until none is left
    uncovered = np.ones(len(targets), dtype=bool)
    for index in chosen:
        uncovered &= reach(targets, candidates[index]) > radius
    pool = np.arange(len(candidates)) if pool is None else np.array(pool)
    added = []
    while uncovered.any():
        left = targets[uncovered]
        gains = np.zeros(len(pool), dtype=np.int64)
        for start in range(0, len(pool), 512):
            block = candidates[pool[start:start + 512]]
            distance = np.abs(block[:, None, 0] - left[None, :, 0]) + np.abs(block[:, None, 1] - left[None, :, 1])
            gains[start:start + 512] = (distance <= radius).sum(axis=1)
        best = int(np.argmax(gains))
        if gains[best] == 0:
            return added, left[0]
        added.append(int(pool[best]))
        uncovered &= reach(targets, candidates[pool[best]]) > radius
    return added, None


def prune(targets, candidates, radius, chosen):
    # Drop sites whose every target another site reaches, the least needed first
    chosen = list(chosen)
    while True:
        counts = np.zeros(len(targets), dtype=np.int64)
        inside = {index: reach(targets, candidates[index]) <= radius for index in chosen}
        for mask in inside.values():
            counts += mask
        spare = [index for index in chosen if counts[inside[index]].min(initial=99) > 1]
        if not spare:
            return chosen
        chosen.remove(min(spare, key=lambda index: (inside[index].sum(), index)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="x y kind, one a line (um): kind 0 a cell, 1 a register, 2 a row point")
    parser.add_argument("candidates", help="x y, one free site a line (um)")
    parser.add_argument("--gate-radius", type=float, required=True)
    parser.add_argument("--register-radius", type=float, required=True)
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--row-reach", type=float, required=True, help="row points this near a cell are targets")
    parser.add_argument("--node", type=float, nargs=2, metavar=("X", "Y"),
                        help="ring node centre (um); sites within the gate radius of it are marked 'node'")
    args = parser.parse_args()

    points = read_points(args.cells, 3)
    cells = points[points[:, 2] < 2]
    candidates = read_points(args.candidates, 2)
    registers = cells[cells[:, 2] > 0][:, :2]
    if not len(registers):
        sys.exit("spare sites: no register among the cells")
    targets = bins(cells[:, :2], args.bin)

    # Add the row points near the cells, for the buffers that the clock tree and hold repair add later
    rows = bins(points[points[:, 2] == 2][:, :2], args.bin)
    near = np.zeros(len(rows), dtype=bool)
    for cell in bins(cells[:, :2], 20.0):
        near |= reach(rows, cell) <= args.row_reach + 20.0
    targets = np.unique(np.vstack([targets, rows[near]]), axis=0)
    if args.node:
        targets = np.unique(np.vstack([targets, np.array([args.node])]), axis=0)
    register_targets = bins(registers, args.bin)
    gate_radius = args.gate_radius - args.bin
    register_radius = args.register_radius - args.bin

    # Sweep each band of cells, then drop the sites that others make redundant
    chosen = []
    for band in bands(targets, gate_radius):
        inside = (targets[:, 1] >= band[1]) & (targets[:, 1] <= band[3])
        picked, missed = sweep(targets[inside], candidates, gate_radius)
        if missed is not None:
            sys.exit(f"spare sites: no free site within {gate_radius} um of the cell at {missed[0]:.1f} {missed[1]:.1f}")
        chosen += [index for index in picked if index not in chosen]
        print(f"spare sites: band x {band[0]:.0f}-{band[2]:.0f} y {band[1]:.0f}-{band[3]:.0f}, {len(picked)} sites",
              file=sys.stderr)
    chosen = prune(targets, candidates, gate_radius, chosen)

    # Give flip-flops to the fewest sites that reach every register, swept band by band like the gates
    full = []
    for band in bands(register_targets, register_radius):
        inside = (register_targets[:, 1] >= band[1]) & (register_targets[:, 1] <= band[3])
        picked, missed = sweep(register_targets[inside], candidates[chosen], register_radius)
        if missed is not None:
            sys.exit(f"spare sites: no site within {register_radius} um of the register at {missed[0]:.1f} {missed[1]:.1f}")
        full += [chosen[index] for index in picked if chosen[index] not in full]
    full = prune(register_targets, candidates, register_radius, full)

    # Mark the sites around the ring node
    near_node = set()
    if args.node:
        near_node = {index for index in chosen if reach(np.array([args.node]), candidates[index])[0] <= gate_radius}
        print(f"spare sites: {len(near_node)} sites within {gate_radius} um of the ring node at "
              f"{args.node[0]:.1f} {args.node[1]:.1f}", file=sys.stderr)
    for kind, group in (("full", full), ("gate", set(chosen) - set(full))):
        for index in sorted(group, key=lambda index: tuple(candidates[index])):
            mark = " node" if index in near_node else ""
            print(f"{kind} {candidates[index, 0]:.2f} {candidates[index, 1]:.2f}{mark}")
    print(f"spare sites: {len(full)} full and {len(set(chosen) - set(full))} gate clusters for {len(cells)} cells "
          f"and {len(registers)} registers", file=sys.stderr)


if __name__ == "__main__":
    main()
