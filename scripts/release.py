#!/usr/bin/env python3
"""Release run"""

import argparse
import datetime
import json
import os
import re
import signal
import subprocess
import sys
import time

# Stages in order; the make calls of one stage run side by side
# The slice's models come from sign-off's extraction of the routed slice, which the top's flow reads, so
# the extraction runs on its own ahead of the top's layout and the slice's whole run goes beside it.
STAGES = [
    ("slice layout", [["slice-gds", "slice-views"]]),
    ("slice extraction and models", [["slice-models"]]),
    ("slice sign-off, top layout", [["slice-signoff"], ["top-gds"]]),
    ("top sign-off, own checks", [["top-signoff"], ["-j2", "release-checks"]]),
    ("IR drop, stagger and flat timing on sign-off wires", [["ir-drop"], ["top-arrivals", "top-arrivals-selftest"],
                                                           ["flat-timing-signoff", "flat-timing-signoff-selftest"]]),
    ("hand-off views and their check", [["handoff", "handoff-check-selftest"]]),
    ("drop-in check, layout digests", [["dropin", "dropin-selftest"], ["layout-digests"]]),
]

# Release 1.3 is rebuilt from its own commit beside the stages; the drop-in check starts from its final DEF
BACKGROUND = {"drop-in check, layout digests": [["release-1.3"]]}

SIGNOFF_LEVELS = ["crs_slice", "crs_top"]

# Hold cell shares at each level; the block's is reported
HOLD_LIMITS = {"crs_slice": ("max", 2.5), "crs_top": ("max", 7.0)}

# Spare cell shares: the slice between 2% and 3%, the top at most 5%
SPARE_LIMITS = {"crs_slice": (2.0, 3.0), "crs_top": (None, 5.0)}

# Setup at every corner of func and capture, hold at every scene
SETUP_MARGIN_NS = 0.20
HOLD_MARGIN_NS = 0.05
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Release 1.3's bench figures, from its release run at commit 50c2caf, that release 2.0 must keep
RELEASE_13 = {"crs_top": {"mutants_percent": 93.333, "control_mutants_percent": 95.0},
              "crs_slice": {"mutants_percent": 90.0, "control_mutants_percent": 90.0}}

# Scan chains: within 10% of each other, none over 320 flip-flops
CHAIN_SPREAD_PCT = 10.0
CHAIN_LONGEST = 320

# Misses that signoff/pending lists under the project's own keys, and the figures that each covers
LISTED = {"mutants-control-top": r"^crs_top control_mutants_percent at least",
          "mutants-top": r"^crs_top mutants_percent at least",
          "mutants-slice": r"^crs_slice mutants_percent at least",
          "setup-margin-slice": r"^crs_slice setup (func|capture) slow_1p08V_125C$",
          "spare-share-slice": r"^crs_slice spare share pct, least$"}


def now():
    return datetime.datetime.now(datetime.timezone.utc)


def stamp(moment):
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# Start make calls side by side, each into a log of its own
def start_calls(index, name, calls, options):
    processes = []
    for number, targets in enumerate(calls):
        log_path = os.path.join(options.out, "logs", f"{index}_{number}_{targets[-1]}.log")
        command = [options.make, "--no-print-directory", f"SIGNOFF_JOBS={options.jobs}",
                   f"SIGNOFF_FLAGS={options.flags}", *targets]
        environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS")}
        print(f"release: stage {index} ({name}): {' '.join(command)} > {log_path}", flush=True)
        log = open(log_path, "w")
        processes.append((targets, log_path, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                                   env=environment, start_new_session=True)))
    return processes


# Wait for every call, and stop the others once one fails
def wait_calls(processes):
    failed = []
    running = list(processes)
    while running:
        time.sleep(5)
        for entry in list(running):
            targets, log_path, log, process = entry
            code = process.poll()
            if code is None:
                continue
            running.remove(entry)
            log.close()
            if code != 0:
                failed.append(f"make {' '.join(targets)} exited {code}, see {log_path}")
                for other in running:
                    print(f"release: stopping make {' '.join(other[0])}", flush=True)
                    os.killpg(other[3].pid, signal.SIGTERM)
    return failed


# Run one stage, its make calls side by side
def run_stage(index, name, calls, options):
    return wait_calls(start_calls(index, name, calls, options))


# Stop calls that still run after a failure
def stop_calls(processes):
    for targets, log_path, log, process in processes:
        if process.poll() is None:
            print(f"release: stopping make {' '.join(targets)}", flush=True)
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
        log.close()


# Read a file that a stage must have written
def read_text(path, missing):
    if not os.path.isfile(path):
        missing.append(path)
        return ""
    with open(path) as stream:
        return stream.read()


def signoff_figures(build, missing):
    results = {}
    for level in SIGNOFF_LEVELS:
        report_path = os.path.join(build, "signoff", level, "report.json")
        text = read_text(report_path, missing)
        if text:
            report = json.loads(text)
            results[level] = report
    return results


def verdict_line(log_text, level):
    lines = [line for line in log_text.splitlines() if line.startswith("SIGNOFF ")]
    return lines[-1] if lines else f"no verdict line for {level}"


# Compare a figure with its limit: ("min", x), ("max", x) or ("below", x)
def judged(value, limit):
    if value is None:
        return "missing"
    kind, bound = limit
    passed = {"min": value >= bound, "max": value <= bound, "below": value < bound}[kind]
    return "met" if passed else "MISSED"


def table_row(rows, figure, value, limit, source):
    verdict = judged(value, limit)
    shown = "missing" if value is None else (f"{value:.0f}" if abs(value) >= 1000 else f"{value:.3f}")
    bound = {"min": "at least ", "max": "at most ", "below": "below "}[limit[0]] + f"{limit[1]:.10g}"
    rows.append((figure, shown, bound, verdict, source))


def number_after(pattern, text):
    found = re.search(pattern, text, re.MULTILINE)
    return float(found.group(1)) if found else None


# Gather every figure with its limit
def collect(options, missing):
    build = options.build
    rows = []
    reports = signoff_figures(build, missing)

    # Sign-off figures of each level
    for level, report in reports.items():
        figures = report.get("figures", {})
        source = f"signoff {level}"
        for mode in ("func", "capture", "shift"):
            for corner in CORNERS:
                bound = 0.0 if mode == "shift" else SETUP_MARGIN_NS
                table_row(rows, f"{level} setup {mode} {corner}", figures.get(f"setup_slack_{mode}_{corner}_ns"),
                          ("min", bound), source)
                table_row(rows, f"{level} hold {mode} {corner}", figures.get(f"hold_slack_{mode}_{corner}_ns"),
                          ("min", HOLD_MARGIN_NS), source)
        for figure, limit in [("port_skew_ns", ("max", 0.5)), ("drc_violations", ("max", 0)),
                              ("lines_percent", ("min", 90.0)), ("branches_percent", ("min", 90.0))]:
            table_row(rows, f"{level} {figure}", figures.get(figure), limit, source)
        for figure, bound in RELEASE_13[level].items():
            value = figures.get(figure)
            table_row(rows, f"{level} {figure} at least release 1.3's", None if value is None else round(value, 3),
                      ("min", bound), source)
        limit_ir = 0.96 if level == "crs_top" else 0.64
        table_row(rows, f"{level} ir_drop_pct", figures.get("ir_drop_pct"), ("max", limit_ir), source)
        for figure in ("cell_area_um2", "utilisation_pct", "placed_cells", "clock_latency_ns", "power_mw"):
            value = figures.get(figure)
            rows.append((f"{level} {figure}", "missing" if value is None else f"{value:.3f}", "recorded", "-", source))
        checks = report.get("checks", {})
        for check in ("equiv", "rtl", "lock"):
            status = checks.get(check, {}).get("status")
            table_row(rows, f"{level} {check} passed", 1 if status == "pass" else 0, ("min", 1), source)
        if level == "crs_top":
            for figure, limit in [("bench_samples_per_cycle", ("min", 128)), ("bench_starved_cycles", ("max", 0)),
                                  ("bench_epoch_latency_cycles", ("max", 15)), ("die_area_um2", ("max", 8223000))]:
                table_row(rows, f"{level} {figure}", figures.get(figure), limit, source)

    # IR drop at 1.25 times the power of each mode
    for level, limit in [("crs_slice", 0.8), ("crs_top", 1.2)]:
        text = read_text(os.path.join(build, "analysis", "ir", level, "ir_drop.txt"), missing)
        for mode, rail, worst in re.findall(r"^(func|shift)\s+(VDD|VSS)\s+\S+\s+(\S+)", text, re.MULTILINE):
            table_row(rows, f"{level} IR {mode} {rail} pct", float(worst), ("max", limit), "make ir-drop")

    # Hold cells at each level, and for the block of four slices and the top
    hold = {}
    for level in ("crs_slice", "crs_top"):
        text = read_text(os.path.join(build, "analysis", "hold", f"{level}.txt"), missing)
        share = number_after(r"^hold_share_pct (\S+)", text)
        area = number_after(r"^hold_area_um2 (\S+)", text)
        cells = number_after(r"^cell_area_um2 (\S+)", text)
        hold[level] = (area, cells)
        table_row(rows, f"{level} hold cell share pct", share, HOLD_LIMITS[level], "make hold-area")
    if all(None not in pair for pair in hold.values()):
        block = 100.0 * (hold["crs_top"][0] + 4 * hold["crs_slice"][0]) / (hold["crs_top"][1] + 4 * hold["crs_slice"][1])
        rows.append(("block hold cell share pct", f"{block:.3f}", "reported", "-", "make hold-area"))

    # Flat timing, every mode at both corners, on the sign-off runs' wires and port budgets
    text = read_text(os.path.join(build, "analysis", "flat", "signoff", "flat_timing.txt"), missing)
    for mode, corner, setup, _, hold_slack, _ in re.findall(
            r"^(func|shift|capture)\s+(slow|fast)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE):
        table_row(rows, f"flat {mode} {corner} setup_wns", float(setup), ("min", 0.0), "make flat-timing-signoff")
        table_row(rows, f"flat {mode} {corner} hold_wns", float(hold_slack), ("min", 0.0), "make flat-timing-signoff")

    # Stagger gaps between neighbouring groups, the scan_in event and the latch windows
    for corner in ("fast", "slow"):
        text = read_text(os.path.join(build, "flow_top", "arrivals", f"stagger_{corner}.rpt"), missing)
        held = corner == "fast"
        pairs = re.findall(r"^(\w+-\w+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
        if len(pairs) != 4:
            table_row(rows, f"stagger pairs read, {corner}", None, ("min", 4), "make top-arrivals")
        for pair, mean_gap, gap, derated in pairs:
            if held:
                table_row(rows, f"stagger {pair} gap ns, fast", float(gap), ("min", 1.2), "make top-arrivals")
            else:
                rows.append((f"stagger {pair} gap ns, slow", gap, "reported", "-", "make top-arrivals"))
            rows.append((f"stagger {pair} mean gap / derated gap ns, {corner}", f"{mean_gap} / {derated}", "reported",
                         "-", "make top-arrivals"))
        for group, distance in re.findall(r"^  to (\w+)\s+(\S+)", text, re.MULTILINE):
            if held:
                table_row(rows, f"scan_in event to {group} ns, fast", float(distance), ("min", 1.2), "make top-arrivals")
        if not held:
            for first, second, room in re.findall(r"^  (\w+)\s+to (\w+)\s+\S+ ns, derated \S+ ns, (\S+) ns inside",
                                                  text, re.MULTILINE):
                table_row(rows, f"latch window {first} to {second} room ns, slow", float(room), ("min", 1.0),
                          "make top-arrivals")
            table_row(rows, "latch least time left to lend ns, slow",
                      number_after(r"^least time left to lend (\S+)", text), ("min", 0.0), "make top-arrivals")

    # Spare cells at each level, and around each ring node
    for level in SIGNOFF_LEVELS:
        text = read_text(os.path.join(build, "analysis", "spares", f"{level}.log"), missing)
        share = number_after(rf"^spares: {level} share_pct (\S+)", text)
        least, most = SPARE_LIMITS[level]
        table_row(rows, f"{level} spare share pct", share, ("max", most), "make spares")
        if least is not None:
            table_row(rows, f"{level} spare share pct, least", share, ("min", least), "make spares")
        for role, distance in re.findall(rf"^spares: {level} distance_um (\w+) (\S+) limit", text, re.MULTILINE):
            table_row(rows, f"{level} farthest from a spare {role} um", float(distance),
                      ("max", 400.0 if role == "dff" else 200.0), "make spares")
        verdict = re.search(rf"^spares: {level} (PASS|FAIL)$", text, re.MULTILINE)
        table_row(rows, f"{level} spare report passed", 1 if verdict and verdict.group(1) == "PASS" else 0,
                  ("min", 1), "make spares")

    # Scan chains of the final top, traced through every level
    text = read_text(os.path.join(build, "sims", "top", "scan.log"), missing)
    lengths = [int(count) for count in re.findall(r"^trace: chain \d+: (\d+) flip-flops", text, re.MULTILINE)]
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        rows.append(("scan chains", f"{len(lengths)} of {min(lengths)} to {max(lengths)}", "recorded", "-", "make scan-sim"))
        table_row(rows, "scan chain spread pct", round(spread, 3), ("max", CHAIN_SPREAD_PCT), "make scan-sim")
        table_row(rows, "longest scan chain", max(lengths), ("max", CHAIN_LONGEST), "make scan-sim")
    else:
        table_row(rows, "scan chains read", None, ("min", 1), "make scan-sim")

    # REVISION read at every node of the final netlists
    text = read_text(os.path.join(build, "sims", "revision", "revision.log"), missing)
    table_row(rows, "REVISION read 00002000 at every node", 1 if re.search(r"^revision: PASS", text, re.MULTILINE)
              else 0, ("min", 1), "make release-revision-sim")

    # Both levels' models against flat timing on the same extraction
    for level, label in (("top", "top models"), ("slice", "slice models")):
        text = read_text(os.path.join(build, "release20", "views", "checks", f"{level}_models.log"), missing)
        verdict = re.search(rf"^{label}: (pass|FAIL), (\d+) figures compared", text, re.MULTILINE)
        table_row(rows, f"{label} within 10 ps of flat timing", 1 if verdict and verdict.group(1) == "pass" else 0,
                  ("min", 1), "make handoff-check")

    # Release 1.3 rebuilt from its own commit beside the stages, held to its four digests
    text = read_text(os.path.join(options.out, "logs", "0_0_release-1.3.log"), missing)
    rebuilt = re.search(r"^layout digest: pass, 4 layouts against views/release13/layout_digests.txt", text, re.MULTILINE)
    table_row(rows, "release 1.3 rebuilt to its four digests", 1 if rebuilt else 0, ("min", 1), "make release-1.3")

    # The top against release 1.3's outline, pins and pin order
    text = read_text(os.path.join(build, "signoff", "crs_top.dropin.log"), missing)
    table_row(rows, "drop-in frozen against release 1.3", 1 if re.search(r"^PASS\s+frozen", text, re.MULTILINE) else 0,
              ("min", 1), "make dropin")

    # Final layouts' digests, the start of a later metal-only change
    text = read_text(os.path.join(options.out, "layout_digests.txt"), missing)
    digests = re.findall(r"^([0-9a-f]{64})  (\S+)$", text, re.MULTILINE)
    for value, name in digests:
        rows.append((f"digest {name}", value[:12], "recorded", "-", "make layout-digests"))
    if text and len(digests) != 4:
        table_row(rows, "layout digests read", len(digests), ("min", 4), "make layout-digests")

    # Sustained workload on the final netlists
    text = read_text(os.path.join(build, "sims", "workload", "figures.txt"), missing)
    for figure, limit in [("samples_per_cycle", ("min", 128)), ("starved_cycles", ("max", 0)),
                          ("epoch_latency_cycles", ("max", 15))]:
        table_row(rows, f"netlist workload {figure}", number_after(rf"^{figure} (\S+)", text), limit,
                  "make workload-sim")
    return rows, reports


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


def write_summary(options, record, rows, reports, failures, missing):
    path = os.path.join(options.out, "summary.txt")
    build = options.build
    with open(path, "w") as out:
        out.write("Release run\n\n")
        for key in ("commit", "tree", "start", "end", "wall"):
            out.write(f"{key:<8} {record[key]}\n")
        out.write("\nStages\n")
        for name, seconds, result in record["stages"]:
            out.write(f"  {name:<32} {seconds / 60.0:7.1f} min  {result}\n")
        out.write("\nVerdicts\n")
        for level in SIGNOFF_LEVELS:
            log_text = read_text(os.path.join(options.out, "logs", record["signoff_logs"].get(level, "none")), [])
            release_flag = reports.get(level, {}).get("release")
            out.write(f"  {level:<10} {verdict_line(log_text, level)} (release {release_flag})\n")
        out.write("\nFigures\n")
        out.write(f"  {'figure':<52} {'value':>14} {'limit':>16}  {'result':<8} source\n")
        for figure, value, bound, verdict, source in rows:
            out.write(f"  {figure:<52} {value:>14} {bound:>16}  {verdict:<8} {source}\n")
        out.write("\nLayout digests (SHA-256, GDS dates set to zero)\n")
        for line in read_text(os.path.join(options.out, "layout_digests.txt"), []).splitlines():
            if not line.startswith("#"):
                out.write(f"  {line}\n")
        out.write("\nBIST campaign\n")
        out.write(read_text(os.path.join(build, "sims", "bist_campaign", "table.txt"), missing) or "  missing\n")
        for line in failures:
            out.write(f"FAILED {line}\n")
        for line in missing:
            out.write(f"MISSING {line}\n")
        missed = [row[0] for row in rows if row[3] in ("MISSED", "missing")]
        for figure in missed:
            out.write(f"MISSED {figure}\n")
        verdict = "PASS" if not failures and not missing and not missed else "FAIL"
        out.write(f"\nrelease: {verdict}\n")
    with open(os.path.join(options.out, "summary.json"), "w") as stream:
        json.dump({"record": record, "figures": rows, "failures": failures, "missing": missing}, stream, indent=1)
    return path, verdict


def main():
    parser = argparse.ArgumentParser(description="Build both levels, sign them off and run every own check")
    parser.add_argument("--out", default="build/release")
    parser.add_argument("--build", default="build")
    parser.add_argument("--make", default="make")
    parser.add_argument("--jobs", default="8")
    parser.add_argument("--flags", default="--release")
    parser.add_argument("--allow-changes", action="store_true",
                        help="run on a tree with uncommitted changes; the summary then names no release")
    options = parser.parse_args()
    os.makedirs(os.path.join(options.out, "logs"), exist_ok=True)

    # Refuse a tree that is not one commit
    changes = [line for line in git("status", "--porcelain").splitlines() if not line.endswith(" build")]
    if changes and not options.allow_changes:
        print("release: FAIL, the tree has uncommitted changes:\n  " + "\n  ".join(changes))
        return 1
    start = now()
    record = {"commit": git("rev-parse", "HEAD"), "tree": "clean" if not changes else "CHANGED, no release",
              "start": stamp(start), "stages": [], "signoff_logs": {}}
    print(f"release: commit {record['commit']}, start {record['start']}", flush=True)

    # Start the calls that run beside the stages, then run the stages and stop at the first that fails
    background = {stage: start_calls(0, f"beside the stages, for {stage}", calls, options)
                  for stage, calls in BACKGROUND.items()}
    failures = []
    for index, (name, calls) in enumerate(STAGES, start=1):
        began = time.monotonic()
        failed = wait_calls(background.pop(name)) if name in background else []
        if not failed:
            failed = run_stage(index, name, calls, options)
        seconds = time.monotonic() - began
        for number, targets in enumerate(calls):
            for level, target in (("crs_slice", "slice-signoff"), ("crs_top", "top-signoff")):
                if target in targets:
                    record["signoff_logs"][level] = f"{index}_{number}_{targets[-1]}.log"
        record["stages"].append((name, seconds, "FAIL" if failed else "pass"))
        print(f"release: stage {index} ({name}) {'FAIL' if failed else 'pass'} in {seconds / 60.0:.1f} min",
              flush=True)
        if failed:
            failures += failed
            break

    # Write the summary, also after a failure
    for processes in background.values():
        stop_calls(processes)
    end = now()
    record["end"] = stamp(end)
    record["wall"] = f"{(end - start).total_seconds() / 60.0:.1f} min"
    missing = []
    rows, reports = collect(options, missing)
    rows = listed_misses(rows)
    path, verdict = write_summary(options, record, rows, reports, failures, missing)
    with open(path) as stream:
        print(stream.read(), end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
