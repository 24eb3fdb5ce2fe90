#!/usr/bin/env python3
"""Summary of a rehearsal of the metal-only change stage"""

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rehearsal", help="the rehearsal's folder, with steps.txt and each step's log")
parser.add_argument("--signoff", required=True, help="the change's sign-off folder")
parser.add_argument("--slice", required=True, help="the changed slice's final folder")
parser.add_argument("--top", required=True, help="the changed top's final folder")
parser.add_argument("--out", required=True)
options = parser.parse_args()

lines = []
failed = []


def note(text):
    lines.append(text)


def lines_of(path, pattern):
    if not os.path.isfile(path):
        return []
    return [line.rstrip("\n") for line in open(path) if re.search(pattern, line)]


# Steps as make ran them
steps = os.path.join(options.rehearsal, "steps.txt")
if not os.path.isfile(steps):
    sys.exit(f"rehearsal summary: FAIL, {steps} is missing")
for line in open(steps):
    note(line.rstrip("\n"))
    if " FAIL" in line or "were not run" in line:
        failed.append(line.split(",")[0].strip())

# The change at each level
for level, folder in (("crs_slice", options.slice), ("crs_top", options.top)):
    summary = os.path.join(folder, "summary.rpt")
    if not os.path.isfile(summary):
        note(f"change: {level} made no layout ({summary} is missing)")
        continue
    for line in lines_of(summary, r"^(eco: \S+ (pass|FAIL)|pick_spares: \d+ spares|find_net: |pick_spares: .*MISS)"):
        note(f"change: {level} {line}")

# frozen, equiv and the goals, the bench
for name in ("crs_slice.rehearsal", "crs_top.rehearsal", "crs_top.bench"):
    path = os.path.join(options.signoff, name, "report.json")
    if not os.path.isfile(path):
        note(f"sign-off: {name} has no report ({path})")
        continue
    report = json.load(open(path))
    for check, result in report.get("checks", {}).items():
        status = result.get("status")
        if status in (None, "not run", "skipped"):
            continue
        note(f"sign-off: {name} {check} {status}")
        if status not in ("pass", "n/a"):
            failed.append(f"{name} {check}")
    # Judge the change's own goals, no cell added, removed or moved, on the frozen check's figures
    if name.endswith(".rehearsal"):
        figures = report.get("figures", {})
        for key in ("cells_added", "cells_removed", "cells_moved"):
            if figures.get(key) != 0:
                failed.append(f"{name} {key} {figures.get(key, 'missing')}")
        note(f"sign-off: {name} " + " ".join(f"{key}={figures.get(key, 'missing')}"
                                           for key in ("cells_added", "cells_removed", "cells_moved", "nets_rerouted")))

# ring_load on the changed RTL, the gate-level read
ring = os.path.join(options.rehearsal, "ring_load_run.log")
reads = lines_of(ring, r"BENCH FAIL .*REVISION")
nodes = sorted({re.search(r"node (\d)", line).group(1) for line in reads})
if reads:
    note(f"bench: ring_load on the changed RTL reported {len(reads)} REVISION reads at nodes {' '.join(nodes)}, "
         f"for example: {reads[0].split(': ', 1)[1]}")
for line in lines_of(os.path.join(options.rehearsal, "revision", "revision.log"), r"^revision: (PASS|FAIL)"):
    note(f"gate level: {line}")

# What failed in frozen and equiv
for line in lines_of(os.path.join(options.rehearsal, "frozen_equiv.log"), r"^\s+(fail|error) "):
    note(f"sign-off: {line.strip()[:400]}")

# Spare report of the changed layouts, its worst figures and every failure
for level in ("crs_slice", "crs_top"):
    report = os.path.join(os.path.dirname(options.signoff), "analysis", "spares", f"{level}.txt")
    if not os.path.isfile(report):
        note(f"spares: {level} has no report ({report})")
        continue
    text = open(report).read()
    worst = {}
    for kind, role, value in re.findall(r"^spares: \S+ (distance_um|note ring_reach_um) (\w+) ([0-9.]+)", text, re.M):
        kind = "flop reach" if role == "dff" else ("reach after a further change" if kind.startswith("note") else "gate reach")
        if kind not in worst or float(value) > worst[kind][0]:
            worst[kind] = (float(value), role)
    fewest = min(((int(count), role) for role, count in
                  re.findall(r"^spares: \S+ ring_node \S+ (\w+) (\d+) within", text, re.M)), default=None)
    share = re.search(r"share_pct ([0-9.]+)", text)
    verdict = re.search(r"^spares: \S+ (PASS|FAIL)$", text, re.M)
    parts = [f"share {share.group(1)}%" if share else "share missing"]
    parts += [f"{kind} {value:.1f} um ({role})" for kind, (value, role) in worst.items()]
    if fewest:
        parts.append(f"fewest spares of a type near the ring node {fewest[0]} ({fewest[1]})")
    note(f"spares: {level} {verdict.group(1) if verdict else 'no verdict'}, " + ", ".join(parts))
    for line in [line for line in text.splitlines() if line.endswith(" FAIL") and not line.endswith(f"{level} FAIL")][:24]:
        note(line)
for line in lines_of(os.path.join(options.rehearsal, "spares.log"), r"self-test (pass|FAIL)"):
    note(line.strip())

verdict = "FAIL" if failed else "PASS"
note(f"rehearsal: {verdict}" + (f", failed: {'; '.join(failed)}" if failed else ""))
with open(options.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
sys.exit(1 if failed else 0)
