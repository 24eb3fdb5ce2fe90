#!/usr/bin/env python3
"""Setup slack of the grade trial by endpoint class and unit, with the worst distinct paths"""

import argparse
import os
import re
import statistics
import sys

MODES = ("func", "capture")
SLOW = "slow_1p08V_125C"
SETUP_KINDS = ("setup", "output setup", "latch setup", "recovery")
BOUNDS = (0.0, -0.1, -0.3, -0.5)
BIT = re.compile(r"\[[0-9]+\]")


# Name the unit and class of a slice endpoint
def slice_class(endpoint, startpoint, kind):
    if kind == "recovery" or endpoint.endswith(("/RESET_B", "/RESET")):
        return "resets", "core reset recovery"
    if "/" not in endpoint:
        return "ports", "outputs " + port_group(endpoint)
    if "/" not in startpoint:
        return "ports", "inputs " + port_group(startpoint)
    if ".u_macro/" in endpoint:
        return "bank", "SRAM pins"
    if ".u_macro/" in startpoint:
        return "bank", "SRAM read data"
    name = endpoint.split("$")[0]
    start = startpoint.split("$")[0]
    if name.startswith("g_channel"):
        register = name.split(".")[2] if name.count(".") >= 2 else name
        if start.startswith("g_bank"):
            return "crossbar", "bank words into channels"
        if register.startswith(("current_", "refill_")):
            return "channel", "phase accumulator and word advance"
        if register.startswith(("select_", "interpolate_", "sample_")):
            return "channel", "interpolation"
        if register.startswith(("pending_", "prefetch_")):
            return "channel", "pending hypothesis and prefetch"
        return "channel", "other channel registers"
    if ".u_arbiter." in name:
        return "arbiter", "bank arbiter"
    if name.startswith("g_bank"):
        if start.startswith("g_channel"):
            return "crossbar", "channel requests into banks"
        return "bank", "bank registers"
    if name.startswith("u_ring"):
        return "ring", "ring node and counters"
    return "slice", "other slice registers"


# Name the unit and class of a top endpoint
def top_class(endpoint, startpoint, kind):
    if kind == "recovery" or endpoint.endswith(("/RESET_B", "/RESET")):
        return "resets", "reset recovery"
    if "/" not in endpoint:
        return "ports", "outputs " + port_group(endpoint)
    if "/" not in startpoint:
        return "ports", "inputs " + port_group(startpoint)
    if re.match(r"u_slice[0-9]+/", endpoint):
        return "slice pins", "into slices " + port_group(endpoint.split("/", 1)[1])
    if re.match(r"u_slice[0-9]+/", startpoint):
        return "slice pins", "from slices " + port_group(startpoint.split("/", 1)[1])
    if "u_macro/" in endpoint or "u_macro/" in startpoint:
        return "queue", "queue SRAM pins"
    if endpoint.startswith(("scan_lockup_", "scan_retime_", "u_late_scan_en_latch")):
        return "scan", "lockup latches and retiming flip-flops"
    if endpoint.startswith(("u_top_reset_pipe", "g_slice_reset", "u_core_reset_sync", "u_ring_reset_sync")):
        return "resets", "reset pipelines"
    unit = endpoint.split(".")[0].split("/")[0]
    names = {"u_dispatcher": "dispatcher", "u_queue": "queue", "u_load_path": "load path",
             "u_output_align": "output alignment", "u_epoch_pipe": "epoch pipeline", "u_top_ring": "ring",
             "u_bist_ctrl": "BIST"}
    if unit in names:
        return names[unit], names[unit] + " registers"
    return "top", "other top registers"


# Group a port by its interface
def port_group(port):
    name = BIT.sub("", port)
    for prefix, group in (("disp_", "dispatch"), ("wr_", "code load"), ("load_", "code load"), ("bist_", "BIST"),
                          ("epoch_", "epoch"), ("replica_", "replica"), ("busy", "replica"), ("ring_", "ring"),
                          ("slice_index", "ring"), ("scan_", "scan"), ("rst_n", "reset"), ("flush", "dispatch"),
                          ("clear", "dispatch")):
        if name.startswith(prefix):
            return group
    return name


# Read an endpoint list of the flow: endpoint, startpoint and slack
def read_flow(folder, mode):
    path = os.path.join(folder, f"endpoints_{mode}_slow.tsv")
    if not os.path.isfile(path):
        sys.exit(f"grade trial: FAIL, {path} is missing")
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"grade trial: FAIL, {path}: cannot read '{line.strip()}'")
        kind = "recovery" if fields[0].endswith(("/RESET_B", "/RESET")) else "setup"
        rows.append((fields[0], fields[1], float(fields[2]), kind))
    if not rows:
        sys.exit(f"grade trial: FAIL, {path} holds no endpoint")
    return rows


# Read sign-off's setup-side slacks of one mode at the slow corner
def read_signoff(folder, mode):
    path = os.path.join(folder, mode, SLOW, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"grade trial: FAIL, {path} is missing")
    worst = {}
    for line in open(path):
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit(f"grade trial: FAIL, {path}: cannot read '{line.strip()}'")
        if fields[1] != "max" or fields[2] not in SETUP_KINDS:
            continue
        value = float(fields[4])
        key = fields[5]
        if key not in worst or value < worst[key][2]:
            worst[key] = (fields[5], fields[6], value, fields[2])
    if not worst:
        sys.exit(f"grade trial: FAIL, {path} holds no setup slack")
    return list(worst.values())


# Worst slack and count of each class, over both modes
def by_class(rows_by_mode, classify):
    classes = {}
    for mode, rows in rows_by_mode.items():
        for endpoint, startpoint, slack, kind in rows:
            key = classify(endpoint, startpoint, kind)
            entry = classes.setdefault(key, {"worst": None, "count": 0, "modes": {}})
            entry["count"] += 1
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, mode, endpoint, startpoint)
            entry["modes"][mode] = min(slack, entry["modes"].get(mode, slack))
    return classes


# Endpoints under each bound, the worst of both modes for each endpoint
def counts(rows_by_mode):
    worst = {}
    for rows in rows_by_mode.values():
        for endpoint, startpoint, slack, kind in rows:
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    return len(worst), [sum(1 for value in worst.values() if value < bound) for bound in BOUNDS]


def class_table(title, classes, stream, offsets=None):
    stream.write(f"\n{title}\n")
    header = f"  {'unit':<12} {'class':<40} {'endpoints':>9} {'func':>8} {'capture':>8}"
    if offsets is not None:
        header += f" {'offset':>8} {'corrected':>9}"
    stream.write(header + "  worst endpoint (from)\n")
    for (unit, name), entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, mode, endpoint, startpoint = entry["worst"]
        cells = [entry["modes"].get(mode_name) for mode_name in MODES]
        shown = " ".join(f"{value:8.3f}" if value is not None else f"{'-':>8}" for value in cells)
        line = f"  {unit:<12} {name:<40} {entry['count']:9d} {shown}"
        if offsets is not None:
            offset = offsets.get((unit, name))
            line += f" {offset:8.3f} {slack + offset:9.3f}" if offset is not None else f" {'none':>8} {'-':>9}"
        stream.write(f"{line}  {endpoint} ({startpoint})\n")


# Offsets from the flow's global route to sign-off by class, on the released top at its own period
def class_offsets(flow_rows, signoff_rows, classify, stream):
    offsets = {}
    stream.write("\nFlow-to-sign-off offsets by class, released top (sign-off minus global route, slow corner)\n")
    stream.write(f"  {'unit':<12} {'class':<40} {'matched':>8} {'worst flow':>10} {'worst signoff':>13} "
                 f"{'offset':>8} {'median':>8}\n")
    for mode in MODES:
        flow = {row[0]: row for row in flow_rows[mode]}
        signoff = {row[0]: row for row in signoff_rows[mode]}
        for name in set(flow) & set(signoff):
            key = classify(*flow[name][:2], flow[name][3])
            entry = offsets.setdefault(key, {"flow": [], "signoff": [], "differences": []})
            entry["flow"].append(flow[name][2])
            entry["signoff"].append(signoff[name][2])
            entry["differences"].append(signoff[name][2] - flow[name][2])
    result = {}
    for key, entry in sorted(offsets.items()):
        worst_flow = min(entry["flow"])
        worst_signoff = min(entry["signoff"])
        result[key] = worst_signoff - worst_flow
        stream.write(f"  {key[0]:<12} {key[1]:<40} {len(entry['flow']):8d} {worst_flow:10.3f} {worst_signoff:13.3f} "
                     f"{result[key]:8.3f} {statistics.median(entry['differences']):8.3f}\n")
    return result


# Parse the flow's path report into stages
def read_paths(path, mode):
    if not os.path.isfile(path):
        sys.exit(f"grade trial: FAIL, {path} is missing")
    text = open(path).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"grade trial: FAIL, {path} holds no path")
    paths = []
    line_pattern = re.compile(r"^\s*(?:(\d+)\s+)?(?:([0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
    for block in blocks:
        lines = block.splitlines()
        startpoint = lines[0].split()[0]
        endpoint = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        slack_line = next((line for line in lines if "slack" in line and ("MET" in line or "VIOLATED" in line)), None)
        if slack_line is None:
            sys.exit(f"grade trial: FAIL, {path}: path {startpoint} to {endpoint} has no slack line")
        slack = float(slack_line.split()[0])
        kind = "recovery" if "recovery check" in block else "setup"
        period = None
        phase = "launch"
        launch = capture = None
        cells = wire = external = 0.0
        stage_count = 0
        first_pin = last_pin = None
        for line in lines:
            if "clock clk (rise edge)" in line or "clock ring_clk (rise edge)" in line:
                edge = float(line.split()[1])
                if phase == "after":
                    phase = "capture"
                    period = edge
                continue
            if "max_delay" in line and phase == "after":
                phase = "done"
                continue
            if "input external delay" in line:
                external = float(line.split()[0])
                phase = "data"
                launch = 0.0
                continue
            if "output external delay" in line:
                continue
            if "data arrival time" in line:
                phase = "after"
                continue
            match = line_pattern.match(line)
            if not match:
                continue
            delay, time, pin, cell = float(match.group(3)), float(match.group(4)), match.group(6), match.group(7)
            if phase == "launch":
                if pin.startswith(startpoint + "/"):
                    launch = time
                    phase = "data"
                continue
            if phase == "data":
                first_pin = first_pin or pin
                last_pin = pin
                if cell in ("in", "out"):
                    wire += delay
                    continue
                output = pin.split("/")[-1] in ("X", "Y", "Q", "Q_N", "COUT", "SUM") or pin.split("/")[-1].startswith("A_DOUT")
                if output:
                    cells += delay
                    stage_count += 1
                else:
                    wire += delay
            elif phase == "capture":
                if pin.startswith(endpoint.split("/")[0] + "/"):
                    capture = time - (period or 0.0)
                    phase = "done"
        if first_pin is None or last_pin is None:
            sys.exit(f"grade trial: FAIL, {path}: path {startpoint} to {endpoint} has no data path")
        # Name the path by its pins, as the endpoint lists do
        startpoint = first_pin if "/" in first_pin or cell_is_port(first_pin, lines) else startpoint
        endpoint = last_pin
        paths.append({"mode": mode, "startpoint": startpoint, "endpoint": endpoint, "slack": slack, "kind": kind,
                      "launch": launch, "capture": capture, "cells": cells, "wire": wire, "stages": stage_count,
                      "external": external})
    return paths


def cell_is_port(pin, lines):
    return any(line.rstrip().endswith(f"{pin} (in)") for line in lines)


def worst_paths(paths, classify, stream, title, count=10):
    distinct = {}
    for path in paths:
        key = (BIT.sub("[]", path["startpoint"].split("$")[0]), BIT.sub("[]", path["endpoint"].split("$")[0]))
        if key not in distinct or path["slack"] < distinct[key]["slack"]:
            distinct[key] = path
    chosen = sorted(distinct.values(), key=lambda path: path["slack"])[:count]
    stream.write(f"\n{title}\n")
    stream.write(f"  {'slack':>7} {'mode':<8} {'cells':>6} {'stages':>6} {'wire':>6} {'input':>6} {'launch':>7} "
                 f"{'capture':>7}  class; startpoint to endpoint\n")
    for path in chosen:
        unit, name = classify(path["endpoint"], path["startpoint"], path["kind"])
        launch = f"{path['launch']:7.3f}" if path["launch"] is not None else f"{'-':>7}"
        capture = f"{path['capture']:7.3f}" if path["capture"] is not None else f"{'-':>7}"
        stream.write(f"  {path['slack']:7.3f} {path['mode']:<8} {path['cells']:6.3f} {path['stages']:6d} "
                     f"{path['wire']:6.3f} {path['external']:6.3f} {launch} {capture}  {unit}, {name}; "
                     f"{path['startpoint']} to {path['endpoint']}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-flow", required=True, help="the routed slice's endpoints on the flow's extraction")
    parser.add_argument("--slice-signoff", required=True, help="sign-off's timing folder of the routed slice")
    parser.add_argument("--top-flow", required=True, help="the top's endpoints at global route")
    parser.add_argument("--offsets-flow", required=True, help="the released top's endpoints at global route")
    parser.add_argument("--offsets-signoff", required=True, help="sign-off's timing folder of the released top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    slice_flow = {mode: read_flow(args.slice_flow, mode) for mode in MODES}
    slice_signoff = {mode: read_signoff(args.slice_signoff, mode) for mode in MODES}
    top_flow = {mode: read_flow(args.top_flow, mode) for mode in MODES}
    base_flow = {mode: read_flow(args.offsets_flow, mode) for mode in MODES}
    base_signoff = {mode: read_signoff(args.offsets_signoff, mode) for mode in MODES}

    report = os.path.join(args.out, "grade_trial.txt")
    with open(report, "w") as stream:
        stream.write("Grade trial, setup at the slow corner (ns); written by scripts/grade_trial.py\n")
        class_table("Slice, routed, sign-off's timing", by_class(slice_signoff, slice_class), stream)
        class_table("Slice, routed, the flow's timing on its own extraction", by_class(slice_flow, slice_class), stream)
        offsets = class_offsets(base_flow, base_signoff, top_class, stream)
        class_table("Top, global route, the flow's timing, and corrected by the offsets",
                    by_class(top_flow, top_class), stream, offsets)

        stream.write("\nEndpoints under each bound, worst of func and capture\n")
        stream.write(f"  {'level and timing':<44} {'endpoints':>9} " + " ".join(f"{bound:>6.1f}" for bound in BOUNDS)
                     + "\n")
        for name, rows in (("slice, sign-off, routed", slice_signoff), ("slice, flow, routed", slice_flow),
                           ("top, flow, global route", top_flow)):
            total, under = counts(rows)
            stream.write(f"  {name:<44} {total:9d} " + " ".join(f"{value:6d}" for value in under) + "\n")
        corrected = {}
        for mode, rows in top_flow.items():
            corrected[mode] = [(endpoint, startpoint, slack + offsets.get(top_class(endpoint, startpoint, kind), 0.0), kind)
                               for endpoint, startpoint, slack, kind in rows]
        total, under = counts(corrected)
        stream.write(f"  {'top, flow, global route, corrected':<44} {total:9d} " + " ".join(f"{value:6d}" for value in under)
                     + "\n")
        for unit, name in sorted({top_class(*row[:2], row[3]) for rows in corrected.values() for row in rows}):
            rows = {mode: [row for row in corrected[mode] if top_class(*row[:2], row[3]) == (unit, name)] for mode in MODES}
            total, under = counts(rows)
            if under[0]:
                stream.write(f"    {unit + ', ' + name:<42} {total:9d} " + " ".join(f"{value:6d}" for value in under) + "\n")

        slice_paths = []
        top_paths = []
        for mode in MODES:
            slice_paths += read_paths(os.path.join(args.slice_flow, f"paths_{mode}_slow.rpt"), mode)
            top_paths += read_paths(os.path.join(args.top_flow, f"paths_{mode}_slow.rpt"), mode)
        worst_paths(slice_paths, slice_class, stream, "Slice, ten worst distinct paths, flow's timing of the routed slice")
        worst_paths(top_paths, top_class, stream, "Top, ten worst distinct paths, flow's timing at global route")
    print(open(report).read(), end="")
    print(f"grade trial: report in {report}")


if __name__ == "__main__":
    main()
