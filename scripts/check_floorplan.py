#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_SIGNAL_LAYER = "Metal5"
BANK_MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
QUEUE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SLICE_MACRO = "crs_slice"
SLICE_UTILIZATION = 53.0
# The outline is frozen from one synthesis, while buffering and sizing move the
# placed cell area by a few percent from run to run, so three points either
# side of the target still mean the outline fits.
UTILIZATION_TOLERANCE = 3.0
CHANNEL_LIMIT = 40.0
BANK_EDGE_DISTANCE = 20.0
CHAIN_LIMIT = 320
CHAIN_BALANCE = 0.10
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
PIN_SIDES = {
    "crs_slice": [("replica_", "south"), ("ring_in_", "west"), ("ring_out_", "east")],
    "crs_top": [("replica_", "south"), ("epoch_", "north"), ("load_", "north"), ("ring_", "north"),
                ("scan_", "north"), ("test_mode", "north"), ("clk", "north"), ("rst_n", "north")],
}


class Report:
    def __init__(self):
        self.failures = []
        self.unchecked = []

    def check(self, passed, words):
        print(f"  {'pass' if passed else 'FAIL'}: {words}")
        if not passed:
            self.failures.append(words)

    def skip(self, words):
        print(f"  not checked: {words}")
        self.unchecked.append(words)


def read_lef(paths):
    """{macro: {class, width, height, pin_edges}} from LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise ValueError(f"{path}: macro {name} has no SIZE or CLASS")
            width, height = float(size.group(1)), float(size.group(2))
            edges = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    edges.add(nearest_side((x1 + x2) / 2, (y1 + y2) / 2, 0, 0, width, height))
            macros[name] = {"class": kind.group(1), "width": width, "height": height, "pin_edges": edges}
    return macros


def nearest_side(x, y, left, bottom, right, top):
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def turn_side(side, orientation):
    """Where an edge of a macro faces once the macro is placed in this orientation."""
    flips = {
        "R0": {}, "MX": {"north": "south", "south": "north"}, "MY": {"east": "west", "west": "east"},
        "R180": {"north": "south", "south": "north", "east": "west", "west": "east"},
        "R90": {"north": "west", "west": "south", "south": "east", "east": "north"},
        "R270": {"north": "east", "east": "south", "south": "west", "west": "north"},
    }
    return flips.get(orientation, {}).get(side, side if orientation in flips else "unknown")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not design or not units or not die:
        raise ValueError(f"{path}: no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"design": design.group(1), "die": [int(value) / scale for value in die.groups()],
              "rows": [], "components": [], "pins": [], "routed_layers": set()}
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, (y + count_y * max(step_y, 1)) / scale))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        layout["components"].append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2), "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None, "y": int(place.group(3)) / scale if place else None,
            "orientation": DEF_ORIENTATIONS.get(place.group(4), place.group(4)) if place else None})
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and "USE POWER" not in entry and "USE GROUND" not in entry:
            layout["pins"].append({"name": name.group(1).replace("\\", ""),
                                   "x": int(place.group(2)) / scale if place else None,
                                   "y": int(place.group(3)) / scale if place else None})
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if section:
        layout["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))
    return layout


def box_of(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orientation"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_layout(layout, macros, report, halo):
    design = layout["design"]
    left, bottom, right, top = layout["die"]
    missing = sorted({part["master"] for part in layout["components"]} - macros.keys())
    if missing:
        raise ValueError(f"no LEF gives the masters {', '.join(missing[:5])}")
    unplaced = [part["name"] for part in layout["components"] if not part["placed"]]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    if unplaced:
        return
    blocks = [part for part in layout["components"] if macros[part["master"]]["class"] == "BLOCK"]
    cells = [part for part in layout["components"] if macros[part["master"]]["class"] == "CORE"]
    boxes = {part["name"]: box_of(part, macros) for part in blocks}

    # Take the core as the rows and macros together
    spans = layout["rows"] + list(boxes.values())
    if not spans:
        raise ValueError("the layout has no rows and no macros")
    core = (min(span[0] for span in spans), min(span[1] for span in spans),
            max(span[2] for span in spans), max(span[3] for span in spans))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(macros[part["master"]]["width"] * macros[part["master"]]["height"] for part in cells)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"  die {right - left:.2f} x {top - bottom:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"{len(cells)} cells, {len(blocks)} macros, utilization {utilization:.1f}%")
    if design == "crs_slice":
        report.check(abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE:g} points of {SLICE_UTILIZATION:g}%")

    # Check the macros
    for part in blocks:
        box = boxes[part["name"]]
        inside = box[0] >= left and box[1] >= bottom and box[2] <= right and box[3] <= top
        report.check(inside, f"{part['name']} inside the die")
        report.check(part["orientation"] == "R0", f"{part['name']} is {part['orientation']}, wanted R0")
        faces = {turn_side(side, part["orientation"]) for side in macros[part["master"]]["pin_edges"]}
        if part["master"] in (BANK_MACRO, QUEUE_MACRO):
            report.check(faces == {"south"}, f"{part['name']} pins face {', '.join(sorted(faces)) or 'nowhere'}, wanted south")
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            report.check(not overlaps(boxes[first["name"]], boxes[second["name"]]),
                         f"{first['name']} and {second['name']} do not overlap")

    # Check the banks or the queue along the north edge
    banks = [part for part in blocks if part["master"] == BANK_MACRO]
    if design == "crs_slice":
        rows = {round(part["y"], 3) for part in banks}
        report.check(len(banks) == 4 and len(rows) == 1, f"{len(banks)} banks in {len(rows)} row(s), wanted 4 in one")
        for part in banks:
            gap = top - boxes[part["name"]][3]
            report.check(gap <= BANK_EDGE_DISTANCE, f"{part['name']} {gap:.2f} um from the north edge (at most {BANK_EDGE_DISTANCE:g})")
    queues = [part for part in blocks if part["master"] == QUEUE_MACRO]
    if design == "crs_top":
        report.check(len(queues) == 1, f"{len(queues)} queue macro(s), wanted 1")
        for part in queues:
            gap = top - boxes[part["name"]][3]
            report.check(gap <= BANK_EDGE_DISTANCE, f"{part['name']} {gap:.2f} um from the north edge (at most {BANK_EDGE_DISTANCE:g})")

    # Check the slice row and its channels
    slices = sorted((part for part in blocks if part["master"] == SLICE_MACRO), key=lambda part: part["x"])
    if design == "crs_top":
        report.check(len(slices) == 4 and len({round(part["y"], 3) for part in slices}) == 1,
                     f"{len(slices)} slices in one row, wanted 4")
        names = [part["name"] for part in slices]
        report.check(names == sorted(names, key=lambda name: [int(digit) for digit in re.findall(r"\d+", name)] or [0]),
                     f"slices west to east: {', '.join(names)}")
        for west, east in zip(slices, slices[1:]):
            channel = boxes[east["name"]][0] - boxes[west["name"]][2]
            report.check(0 <= channel <= CHANNEL_LIMIT, f"channel {west['name']} to {east['name']} {channel:.2f} um (at most {CHANNEL_LIMIT:g})")

    # Check the keep-outs around macros
    crowded = []
    for part in cells:
        master = macros[part["master"]]
        box = (part["x"], part["y"], part["x"] + master["width"], part["y"] + master["height"])
        for name, block in boxes.items():
            if overlaps(box, (block[0] - halo[0], block[1] - halo[1], block[2] + halo[0], block[3] + halo[1])):
                crowded.append(f"{part['name']} at {name}")
                break
    report.check(not crowded, f"no cell within {halo[0]:g} x {halo[1]:g} um of a macro ({len(crowded)} are: {', '.join(crowded[:3])})")

    # Check the pin sides
    rules = PIN_SIDES.get(design)
    if rules is None:
        report.skip(f"pin sides, for there are none for the design {design}")
    else:
        wrong, counted = [], 0
        for pin in layout["pins"]:
            rule = next((side for prefix, side in rules if pin["name"].startswith(prefix)), None)
            if rule is None:
                continue
            counted += 1
            side = "unplaced" if pin["x"] is None else nearest_side(pin["x"], pin["y"], left, bottom, right, top)
            if side != rule:
                wrong.append(f"{pin['name']} {side}")
        report.check(counted > 0 and not wrong, f"{counted} pins on their sides ({len(wrong)} not: {', '.join(wrong[:4])})")

    # Check the wires already routed
    if layout["routed_layers"]:
        high = sorted(layout["routed_layers"] - set(SIGNAL_LAYERS))
        report.check(not high, f"signal wires on Metal1 to {TOP_SIGNAL_LAYER} only ({', '.join(high) or 'none above'})")
    else:
        report.skip("signal wires, for the layout is not routed")
    return cells


def check_settings(paths, report):
    found = []
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+\S*?-(\w+)", text):
            found.append((path, match.group(1)))
        for match in re.finditer(r"MAX_ROUTING_LAYER\s*[?:]?=\s*(\w+)", text):
            found.append((path, match.group(1)))
    if not found:
        raise ValueError(f"no routing layer setting in {', '.join(map(str, paths))}")
    for path, layer in found:
        report.check(layer in SIGNAL_LAYERS, f"{path} routes signals up to {layer} (at most {TOP_SIGNAL_LAYER})")


def check_chains(path, cells, report):
    flops = [part for part in cells if part["master"].startswith("sg13g2_sdf")]
    if not flops:
        report.skip("scan chains, for the layout has no scan flip-flops yet")
        return
    if path is None or not Path(path).exists():
        report.check(False, f"the chain report {path or '(none given)'} exists, for {len(flops)} scan flip-flops are placed")
        return
    lengths = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            raise ValueError(f"{path}: expected 'CHAIN LENGTH', read '{line}'")
        lengths[words[0]] = int(words[1])
    if not lengths:
        raise ValueError(f"{path}: no chains")
    longest, shortest = max(lengths.values()), min(lengths.values())
    print(f"  {len(lengths)} chains of {shortest} to {longest} flip-flops, {sum(lengths.values())} in all")
    report.check(longest <= CHAIN_LIMIT, f"longest chain {longest} flip-flops (at most {CHAIN_LIMIT})")
    report.check(longest - shortest <= CHAIN_BALANCE * longest,
                 f"chains within {100 * CHAIN_BALANCE:g}% of each other ({shortest} to {longest})")


def run(arguments):
    report = Report()
    print(f"check_floorplan: {arguments.def_file}")
    macros = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    print(f"  design {layout['design']}")
    cells = check_layout(layout, macros, report, arguments.halo)
    check_settings(arguments.settings, report)
    check_chains(arguments.chains, cells or [], report)
    if report.failures:
        print(f"check_floorplan: FAIL, {len(report.failures)} of the checks")
        return 1
    print(f"check_floorplan: pass" + (f", {len(report.unchecked)} not checked" if report.unchecked else ""))
    return 0


def self_test(arguments):
    """Turn the first macro of the layout to MX, and expect the check to fail."""
    text = Path(arguments.def_file).read_text(errors="replace")
    macros = read_lef(arguments.lef)
    blocks = [name for name, master in macros.items() if master["class"] == "BLOCK"]
    pattern = re.compile(r"(-\s+\S+\s+(?:%s)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N\b" % "|".join(map(re.escape, blocks)))
    mutated, count = pattern.subn(r"\1FS", text, count=1)
    if not count:
        print("check_floorplan: self-test found no macro in R0 to turn")
        return 1
    folder = Path(tempfile.mkdtemp(prefix="check_floorplan_"))
    try:
        bad = folder / "bad_orient.def"
        bad.write_text(mutated)
        print(f"check_floorplan: self-test on {bad}, one macro turned to MX")
        command = [sys.executable, __file__, str(bad), "--halo", *map(str, arguments.halo)]
        command += [word for path in arguments.lef for word in ("--lef", path)]
        command += [word for path in arguments.settings for word in ("--settings", path)]
        if arguments.chains:
            command += ["--chains", arguments.chains]
        result = subprocess.run(command, capture_output=True, text=True)
        print("\n".join("    " + line for line in result.stdout.splitlines() if "FAIL" in line))
        if result.returncode == 0:
            print("check_floorplan: self-test FAIL, the turned macro passed")
            return 1
        print("check_floorplan: self-test pass, the turned macro was caught")
        return 0
    finally:
        shutil.rmtree(folder)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF of crs_slice or crs_top")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes and pins (repeat)")
    parser.add_argument("--settings", action="append", default=[], help="flow script or make file that sets the routing layers (repeat)")
    parser.add_argument("--chains", help="scan chain report, one 'CHAIN LENGTH' a line")
    parser.add_argument("--halo", nargs=2, type=float, default=[1.0, 1.0], metavar=("X", "Y"), help="keep-out around macros in um")
    parser.add_argument("--self-test", action="store_true", help="turn one macro to MX and expect a failure")
    arguments = parser.parse_args()
    if not arguments.lef or not arguments.settings:
        print("check_floorplan: FAIL, give --lef and --settings")
        return 2
    try:
        return self_test(arguments) if arguments.self_test else run(arguments)
    except (OSError, ValueError) as error:
        print(f"check_floorplan: FAIL, cannot read the inputs: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
