#!/usr/bin/env python3
"""Release run of a metal-only change on release 1.2"""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import release  # noqa: E402

# Stages in order; the make calls of one stage run side by side
# Release 1.2 is rebuilt first and held to its digests; every later stage works on the changed layouts.
STAGES = [
    ("release 1.2 slice layout, patched sources", [["slice-gds", "slice-views"],
                                                   ["eco-source", "eco-synth", "eco-bench-selftest"]]),
    ("release 1.2 top layout, start check", [["top-gds", "eco-start"]]),
    ("slice change", [["eco-slice"]]),
    ("slice sign-off", [["eco-slice-signoff"]]),
    ("slice views, top before and its change", [["eco-slice-views", "eco-top-before", "eco-top"]]),
    ("top sign-off, own checks", [["eco-top-signoff"], ["eco-checks"]]),
    ("IR drop, stagger and flat timing on sign-off wires", [["eco-late-checks"]]),
    ("hand-off views and their check", [["eco-handoff"]]),
    ("layout digests", [["eco-layout-digests"]]),
]

SIGNOFF_TARGETS = {"crs_slice": "eco-slice-signoff", "crs_top": "eco-top-signoff"}

# Release 1.2's figures that the change must keep, from its release run at commit 1c85919
RELEASE_12 = {"crs_top": {"mutants_percent": 96.667, "control_mutants_percent": 95.0, "lines_percent": 100.0,
                          "branches_percent": 99.727},
              "crs_slice": {"mutants_percent": 90.0, "control_mutants_percent": 90.0, "lines_percent": 100.0,
                            "branches_percent": 99.505}}

# Misses that signoff/pending lists under the project's own keys, and the figures that each covers
LISTED = {"spare-reach-top": r"^crs_top (farthest from a spare (?!dff)\w+ um|spare report passed)$",
          "mutants-top": r"^crs_top mutants_percent at least release 1\.2's$"}


# Figures that only the change has
def change_figures(options, missing):
    rows = []
    build = options.build

    # Frozen, equivalence and RTL checks of each changed level, and the bench figures against release 1.2's
    for level in release.SIGNOFF_LEVELS:
        text = release.read_text(os.path.join(build, "signoff", level, "report.json"), missing)
        if not text:
            continue
        report = json.loads(text)
        figures = report.get("figures", {})
        for figure, bound in RELEASE_12[level].items():
            value = figures.get(figure)
            release.table_row(rows, f"{level} {figure} at least release 1.2's", None if value is None else round(value, 3),
                              ("min", bound), f"signoff {level}")
        for figure in ("cells_added", "cells_removed", "cells_moved", "cells_resized"):
            release.table_row(rows, f"{level} {figure}", figures.get(figure), ("max", 0), f"signoff {level}")
        checks = report.get("checks", {})
        for check in ("frozen", "equiv", "rtl", "bench", "lock"):
            status = checks.get(check, {}).get("status")
            release.table_row(rows, f"{level} {check} passed", 1 if status == "pass" else 0, ("min", 1),
                              f"signoff {level}")

    # Spare report lines that fail on anything but a reach
    for level in release.SIGNOFF_LEVELS:
        text = release.read_text(os.path.join(build, "analysis", "spares", f"{level}.log"), missing)
        other = [line for line in text.splitlines() if line.startswith(f"spares: {level} ") and line.endswith(" FAIL")
                 and " distance_um " not in line and line != f"spares: {level} FAIL"]
        release.table_row(rows, f"{level} spare report failures other than reach", len(other), ("max", 0), "make spares")

    # Masks that change, and the register read on the changed netlists
    for level in release.SIGNOFF_LEVELS:
        text = release.read_text(os.path.join(build, "analysis", "masks", f"{level}.txt"), missing)
        verdict = re.search(r"^masks: \S+ (PASS|FAIL)", text, re.MULTILINE)
        release.table_row(rows, f"{level} base layers unchanged", 1 if verdict and verdict.group(1) == "PASS" else 0,
                          ("min", 1), "make eco-masks")
        changed = re.search(r"^masks: \S+ changed (.*)$", text, re.MULTILINE)
        rows.append((f"{level} masks that change", changed.group(1) if changed else "missing", "recorded", "-",
                     "make eco-masks"))
    text = release.read_text(os.path.join(options.out, "logs", "1_1_eco-bench-selftest.log"), missing)
    for bench, name in (("the locked testbench", "locked bench fails on the patched RTL"),
                        ("the patched testbench", "patched bench fails on release 1.2's RTL")):
        passed = re.search(rf"^eco-bench-selftest: PASS, {bench} failed at every node", text, re.MULTILINE)
        release.table_row(rows, name, 1 if passed else 0, ("min", 1), "make eco-bench-selftest")
    text = release.read_text(os.path.join(build, "sims", "revision", "revision.log"), missing)
    release.table_row(rows, "REVISION read at every node", 1 if re.search(r"^revision: PASS", text, re.MULTILINE)
                      else 0, ("min", 1), "make revision-sim")

    # Top hold with the slices' corrected models, before the change
    text = release.read_text(os.path.join(build, "top_before_shift.txt"), missing)
    under = re.search(r"^hold endpoints under \S+ ns with the changed models: (\d+)", text, re.MULTILINE)
    rows.append(("top hold endpoints under 0.05 ns before the change", under.group(1) if under else "missing",
                 "recorded", "-", "make eco-top-before"))

    # Both levels' models against flat timing on the same extraction
    for level, label in (("top", "top models"), ("slice", "slice models")):
        text = release.read_text(os.path.join(build, "views", "checks", f"{level}_models.log"), missing)
        verdict = re.search(rf"^{label}: (pass|FAIL), (\d+) figures compared", text, re.MULTILINE)
        release.table_row(rows, f"{label} within 10 ps of flat timing", 1 if verdict and verdict.group(1) == "pass" else 0,
                          ("min", 1), "make handoff-check")
    return rows


# Mark a missed figure that signoff/pending lists, so that the summary names it and the verdict stands on the rest
def listed_misses(rows):
    keys = set()
    if os.path.isfile(os.path.join("signoff", "pending")):
        with open(os.path.join("signoff", "pending")) as stream:
            keys = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    marked = []
    for figure, value, bound, verdict, source in rows:
        for key, pattern in LISTED.items():
            if verdict == "MISSED" and key in keys and re.search(pattern, figure):
                verdict = f"LISTED ({key})"
        marked.append((figure, value, bound, verdict, source))
    return marked


def main():
    parser = argparse.ArgumentParser(description="Rebuild release 1.2, make the change, sign it off, run every check")
    parser.add_argument("--out", default="build/eco/release")
    parser.add_argument("--build", default="build/eco")
    parser.add_argument("--make", default="make")
    parser.add_argument("--jobs", default="8")
    parser.add_argument("--flags", default="--release")
    parser.add_argument("--allow-changes", action="store_true",
                        help="run on a tree with uncommitted changes; the summary then names no release")
    options = parser.parse_args()
    os.makedirs(os.path.join(options.out, "logs"), exist_ok=True)

    # Refuse a tree that is not one commit
    changes = [line for line in release.git("status", "--porcelain").splitlines() if not line.endswith(" build")]
    if changes and not options.allow_changes:
        print("release: FAIL, the tree has uncommitted changes:\n  " + "\n  ".join(changes))
        return 1
    start = release.now()
    record = {"commit": release.git("rev-parse", "HEAD"), "tree": "clean" if not changes else "CHANGED, no release",
              "start": release.stamp(start), "stages": [], "signoff_logs": {}}
    print(f"release: commit {record['commit']}, start {record['start']}", flush=True)

    # Run the stages and stop at the first that fails
    failures = []
    for index, (name, calls) in enumerate(STAGES, start=1):
        began = time.monotonic()
        failed = release.run_stage(index, name, calls, options)
        seconds = time.monotonic() - began
        for number, targets in enumerate(calls):
            for level, target in SIGNOFF_TARGETS.items():
                if target in targets:
                    record["signoff_logs"][level] = f"{index}_{number}_{targets[-1]}.log"
        record["stages"].append((name, seconds, "FAIL" if failed else "pass"))
        print(f"release: stage {index} ({name}) {'FAIL' if failed else 'pass'} in {seconds / 60.0:.1f} min",
              flush=True)
        if failed:
            failures += failed
            break

    # Write the summary, also after a failure
    end = release.now()
    record["end"] = release.stamp(end)
    record["wall"] = f"{(end - start).total_seconds() / 60.0:.1f} min"
    missing = []
    rows, reports = release.collect(options, missing)
    rows += change_figures(options, missing)
    rows = listed_misses(rows)
    path, verdict = release.write_summary(options, record, rows, reports, failures, missing)
    with open(path) as stream:
        print(stream.read(), end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
