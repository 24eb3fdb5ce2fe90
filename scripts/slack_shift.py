#!/usr/bin/env python3
"""Slack shift by endpoint class between two sign-off timing runs"""

import argparse
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECKS = {"setup": "setup", "hold": "hold", "output setup": "setup", "output hold": "hold", "latch setup": "setup",
          "recovery": "recovery", "removal": "removal"}
SLICE_PIN = re.compile(r"^u_slice[0-9]+/")
LATCH = re.compile(r"^(scan_lockup_|u_late_scan_en_latch)")


# Name the class of a timed endpoint
def endpoint_class(kind, endpoint, startpoint):
    if kind.startswith("output"):
        return "outputs"
    if kind in ("recovery", "removal"):
        return "resets"
    if SLICE_PIN.match(endpoint):
        return "slice inputs"
    if "/" in endpoint and endpoint.rsplit("/", 1)[0].endswith("u_macro"):
        return "memory pins"
    if kind == "latch setup" or LATCH.match(endpoint):
        return "latches"
    if SLICE_PIN.match(startpoint):
        return "from slices"
    if "/" not in startpoint:
        return "inputs"
    return "register to register"


# Read every slack of one run, by mode, corner, check and endpoint
def read_run(folder):
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                sys.exit(f"slack_shift: FAIL, {path} is missing")
            count = 0
            with open(path) as stream:
                for line in stream:
                    if not line.startswith("slack\t"):
                        continue
                    words = line.rstrip("\n").split("\t")
                    if len(words) != 7 or words[2] not in CHECKS:
                        sys.exit(f"slack_shift: FAIL, {path}: cannot read '{line.strip()}'")
                    kind, endpoint, startpoint = words[2], words[5], words[6]
                    key = (mode, corner, CHECKS[kind], endpoint_class(kind, endpoint, startpoint), endpoint)
                    value = float(words[4])
                    slacks[key] = min(value, slacks.get(key, value))
                    count += 1
            if not count:
                sys.exit(f"slack_shift: FAIL, {path} holds no slack")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("before", help="timing folder of the reference run")
parser.add_argument("after", help="timing folder of the run with the changed models")
parser.add_argument("--bar", type=float, default=0.05, help="least hold slack, ns")
parser.add_argument("--out", required=True)
options = parser.parse_args()

before = read_run(options.before)
after = read_run(options.after)
missing = sorted(set(before) ^ set(after))

# Gather each class's worst slack and largest shift
rows = {}
for key in sorted(set(before) & set(after)):
    mode, corner, check, kind, endpoint = key
    shift = after[key] - before[key]
    row = rows.setdefault((mode, corner, check, kind), [0, float("inf"), float("inf"), 0.0, 0.0, ""])
    row[0] += 1
    row[1] = min(row[1], before[key])
    row[2] = min(row[2], after[key])
    if abs(shift) > abs(row[3]):
        row[3] = shift
        row[5] = endpoint
    row[4] += shift

lines = [f"{'mode':8} {'corner':16} {'check':9} {'class':21} {'count':>6} {'worst_before':>12} {'worst_after':>12} "
         f"{'largest_shift':>13} {'mean_shift':>10}  endpoint_of_largest"]
for (mode, corner, check, kind), (count, worst_before, worst_after, largest, total, endpoint) in sorted(rows.items()):
    lines.append(f"{mode:8} {corner:16} {check:9} {kind:21} {count:6d} {worst_before:12.3f} {worst_after:12.3f} "
                 f"{largest:13.3f} {total / count:10.4f}  {endpoint}")

# List the hold endpoints under the bar with the changed models
under = sorted((value, key) for key, value in after.items() if key[2] == "hold" and value < options.bar)
lines.append("")
lines.append(f"hold endpoints under {options.bar} ns with the changed models: {len(under)}")
for value, (mode, corner, check, kind, endpoint) in under:
    lines.append(f"  {mode} {corner} {kind}: {endpoint} {value:.3f} (was {before.get((mode, corner, check, kind, endpoint), float('nan')):.3f})")
lines.append(f"endpoints in one run only: {len(missing)}")
for key in missing[:20]:
    lines.append(f"  {' '.join(key)}")

with open(options.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
worst_setup = min((value for key, value in after.items() if key[2] == "setup"), default=float("nan"))
print(f"slack_shift: {len(after)} endpoints, {len(under)} hold endpoints under {options.bar} ns, "
      f"least setup {worst_setup:.3f} ns")
