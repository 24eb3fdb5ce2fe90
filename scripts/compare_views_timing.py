#!/usr/bin/env python3
"""Views timing against flat timing"""

import argparse
import fnmatch
import sys
from pathlib import Path


class Unreadable(ValueError):
    pass


def read_points(path):
    """{label: {"setup": ns or None, "hold": ns or None}} from a boundary points report."""
    figures = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5 or words[1] != "setup" or words[3] != "hold":
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        try:
            figures[words[0]] = {check: None if value == "none" else float(value)
                                 for check, value in (("setup", words[2]), ("hold", words[4]))}
        except ValueError:
            raise Unreadable(f"{path}:{number}: not a slack: '{line}'") from None
    if not figures:
        raise Unreadable(f"{path}: no figures")
    return figures


def compare(arguments):
    rows = []
    failures = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            views = read_points(Path(arguments.views) / f"views_{mode}_{corner}.points")
            flat = read_points(Path(arguments.flat) / f"flat_{mode}_{corner}.points")
            if set(views) != set(flat):
                raise Unreadable(f"{mode} {corner}: the reports name different points: "
                                 f"{sorted(set(views) ^ set(flat))}")
            # Worst of the boundary: the top's endpoints and the slices' inputs
            for side in (views, flat):
                side["worst"] = {}
                for check in ("setup", "hold"):
                    found = [side[part][check] for part in ("top_endpoints", "slice_inputs")
                             if part in side and side[part][check] is not None]
                    side["worst"][check] = min(found) if found else None
            for label in views:
                for check in ("setup", "hold"):
                    ours, theirs = views[label][check], flat[label][check]
                    key = f"{label}/{mode}/{check}"
                    pessimistic = any(fnmatch.fnmatch(key, pattern) for pattern in arguments.pessimistic)
                    if ours is None and theirs is None:
                        rows.append((mode, corner, label, check, "none", "none", "", "no path"))
                        continue
                    if ours is None or theirs is None:
                        status = "FAIL, a path on one side only"
                        difference = ""
                    else:
                        delta = ours - theirs
                        difference = f"{delta:+.3f}"
                        if delta > arguments.tolerance:
                            status = "FAIL, views optimistic"
                        elif pessimistic:
                            status = "pessimistic, allowed"
                        elif delta < -arguments.tolerance:
                            status = "FAIL, views pessimistic"
                        else:
                            status = "agrees"
                    rows.append((mode, corner, label, check, "none" if ours is None else f"{ours:.3f}",
                                 "none" if theirs is None else f"{theirs:.3f}", difference, status))
                    if status.startswith("FAIL"):
                        failures.append(f"{mode} {corner} {label} {check}: {status}")
    return rows, failures


def report(rows, failures, arguments):
    header = ("mode", "corner", "point", "check", "views", "flat", "diff", "status")
    table = [f"{'%-8s %-6s %-22s %-6s %8s %8s %7s  %s' % header}"]
    table += ['%-8s %-6s %-22s %-6s %8s %8s %7s  %s' % row for row in rows]
    for line in table:
        print(line)

    # Largest differences of the points held to the tolerance, and of all
    held = [row for row in rows if row[6] and row[7] != "pessimistic, allowed"]
    compared = [row for row in rows if row[6]]
    summary = [f"views_timing: {len(compared)} figures compared, {len(held)} held to {arguments.tolerance:.3f} ns"]
    if held:
        low = min(held, key=lambda row: float(row[6]))
        high = max(held, key=lambda row: float(row[6]))
        summary.append(f"views_timing: held figures from {low[6]} ns ({low[2]} {low[3]}, {low[0]} {low[1]}) "
                       f"to {high[6]} ns ({high[2]} {high[3]}, {high[0]} {high[1]})")
    allowed = [row for row in compared if row[7] == "pessimistic, allowed"]
    if allowed:
        low = min(allowed, key=lambda row: float(row[6]))
        summary.append(f"views_timing: {len(allowed)} known pessimistic figures, down to {low[6]} ns "
                       f"({low[2]} {low[3]}, {low[0]} {low[1]})")
    summary.append(f"views_timing: {'FAIL, ' + str(len(failures)) + ' figures out of bounds' if failures else 'pass'}")
    for line in summary:
        print(line)
    if arguments.out:
        Path(arguments.out).write_text("\n".join(table + summary) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Holds the top timed from the slices' views to the flat timing.")
    parser.add_argument("--views", required=True, help="folder of views_MODE_CORNER.points")
    parser.add_argument("--flat", required=True, help="folder of flat_MODE_CORNER.points")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, default=0.17, help="largest difference in ns")
    parser.add_argument("--pessimistic", action="append", default=[],
                        help="POINT/MODE/CHECK pattern where the views may be pessimistic by any amount (repeat)")
    parser.add_argument("--out", help="table to write")
    arguments = parser.parse_args()
    try:
        rows, failures = compare(arguments)
    except (OSError, ValueError) as error:
        print(f"views_timing: FAIL, cannot read the reports: {error}")
        return 2
    report(rows, failures, arguments)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
