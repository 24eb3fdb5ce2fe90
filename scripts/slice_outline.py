#!/usr/bin/env python3
"""Slice utilization and channel widths"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (CHANNEL_LIMIT, SLICE_MACRO, SLICE_UTILIZATION,  # noqa: E402
                             UTILIZATION_TOLERANCE, read_def, read_lef)


def spacer_masters(paths):
    """Fill and decap cells, which the utilization leaves out."""
    names = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"CLASS\s+CORE\s+SPACER", match.group(2)):
                names.add(match.group(1))
    return names


def utilization(def_path, macros, spacers):
    layout = read_def(def_path)
    if layout["design"] != "crs_slice":
        raise ValueError(f"{def_path} holds {layout['design']}, not crs_slice")
    if not layout["rows"]:
        raise ValueError(f"{def_path} has no rows")
    missing = sorted({part["master"] for part in layout["components"]} - macros.keys())
    if missing:
        raise ValueError(f"no LEF gives the masters {', '.join(missing[:5])}")
    left = min(row[0] for row in layout["rows"])
    bottom = min(row[1] for row in layout["rows"])
    right = max(row[2] for row in layout["rows"])
    top = max(row[3] for row in layout["rows"])
    cell_area = macro_area = 0.0
    for part in layout["components"]:
        master = macros[part["master"]]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        elif part["master"] not in spacers:
            cell_area += area
    # Banks stand inside the row area, so the core is the rows' outline.
    core_area = (right - left) * (top - bottom)
    return {"core": (right - left, top - bottom), "cells": cell_area, "macros": macro_area,
            "percent": 100.0 * (cell_area + macro_area) / core_area}


def channels(def_path, macros):
    layout = read_def(def_path)
    width = macros[SLICE_MACRO]["width"]
    slices = sorted((part for part in layout["components"] if part["master"] == SLICE_MACRO), key=lambda part: part["x"])
    if len(slices) != 4:
        raise ValueError(f"{def_path} has {len(slices)} slices, not 4")
    gaps = [(west["name"], east["name"], east["x"] - (west["x"] + width)) for west, east in zip(slices, slices[1:])]
    left, _, right, _ = layout["die"]
    margins = (slices[0]["x"] - left, right - (slices[-1]["x"] + width))
    return gaps, margins


def run(arguments):
    macros = read_lef(arguments.lef)
    spacers = spacer_masters(arguments.lef)
    failures = []

    # Measure the slice at each stage given
    print(f"slice_outline: utilization target {SLICE_UTILIZATION:g}% within {UTILIZATION_TOLERANCE:g} points, judged at the floorplan")
    for stage, path in arguments.slice_def:
        figures = utilization(path, macros, spacers)
        judged = stage == "floorplan"
        passed = abs(figures["percent"] - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE
        verdict = ("pass" if passed else "FAIL") if judged else "reported"
        print(f"  {stage:10} core {figures['core'][0]:.2f} x {figures['core'][1]:.2f} um, cells {figures['cells']:.0f} um2, "
              f"macros {figures['macros']:.0f} um2, utilization {figures['percent']:.1f}%  {verdict}")
        if judged and not passed:
            failures.append(f"utilization {figures['percent']:.1f}% at the floorplan")
    if not any(stage == "floorplan" for stage, _ in arguments.slice_def):
        failures.append("no floorplan DEF of the slice given")

    # Measure the channels between slices at the top
    gaps, margins = channels(arguments.top_def, macros)
    print(f"slice_outline: channels between slices, at most {CHANNEL_LIMIT:g} um")
    for west, east, gap in gaps:
        passed = 0 <= gap <= CHANNEL_LIMIT
        print(f"  {west} to {east}: {gap:.2f} um  {'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"channel {west} to {east} {gap:.2f} um")
    print(f"  side margins {margins[0]:.2f} and {margins[1]:.2f} um")

    for words in failures:
        print(f"slice_outline: FAIL, {words}")
    if failures:
        return 1
    print("slice_outline: pass")
    return 0


def self_test(arguments):
    """Move slice 1 east by 20 um and take the banks out of the floorplan; each must fail."""
    folder = Path(tempfile.mkdtemp(prefix="slice_outline_", dir=arguments.scratch))
    top_text = Path(arguments.top_def).read_text(errors="replace")
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", top_text).group(1))

    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 20 * units} {match.group(3)}"
    moved, count = re.subn(rf"(-\s+u_slice1\s+{SLICE_MACRO}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)", shift, top_text, count=1)
    floorplan = dict(arguments.slice_def).get("floorplan")
    if not count or not floorplan:
        print("slice_outline: self-test FAIL, found no u_slice1 or no floorplan DEF to change")
        return 1
    wide = folder / "wide_channel.def"
    wide.write_text(moved)
    slice_text = Path(floorplan).read_text(errors="replace")
    banks = [name for name, master in read_lef(arguments.lef).items() if master["class"] == "BLOCK" and name != SLICE_MACRO]
    bare, count = re.subn(r"^\s*-\s+\S+\s+(?:%s)\s+[^;]*;\s*$\n" % "|".join(map(re.escape, banks)), "", slice_text, flags=re.M)
    if not count:
        print("slice_outline: self-test FAIL, found no bank to take out")
        return 1
    empty = folder / "no_banks.def"
    empty.write_text(bare)

    outcomes = []
    for words, top_def, slice_defs in (("slice 1 moved 20 um east", wide, arguments.slice_def),
                                       (f"{count} banks taken out", Path(arguments.top_def), [("floorplan", empty)])):
        print(f"slice_outline: self-test, {words}")
        case = argparse.Namespace(**vars(arguments))
        case.top_def, case.slice_def = str(top_def), [(stage, str(path)) for stage, path in slice_defs]
        outcomes.append(run(case) != 0)
    for path in (wide, empty):
        path.unlink()
    folder.rmdir()
    if all(outcomes):
        print("slice_outline: self-test pass, both changes were caught")
        return 0
    print("slice_outline: self-test FAIL, a change passed")
    return 1


def stage_def(text):
    stage, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError("give STAGE=DEF")
    return stage, path


def main():
    parser = argparse.ArgumentParser(description="Holds the slice utilization and the channels between slices to the specification.")
    parser.add_argument("--slice-def", action="append", type=stage_def, default=[], metavar="STAGE=DEF",
                        help="slice DEF of a stage (floorplan is judged, others reported)")
    parser.add_argument("--top-def", required=True, help="placed or final DEF of the top")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes (repeat)")
    parser.add_argument("--self-test", action="store_true", help="change the inputs and expect failures")
    parser.add_argument("--scratch", default=None, help="folder for the self-test's changed copies")
    arguments = parser.parse_args()
    try:
        return self_test(arguments) if arguments.self_test else run(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"slice_outline: FAIL, cannot read the inputs: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
