#!/usr/bin/env python3
"""Mask comparison of two GDS"""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# Layers that make no mask of their own: texts, boundaries and recognition shapes
MARKER_LAYERS = ["TEXT", "prBoundary", "Recog", "DigiBnd", "SRAM", "EdgeSeal"]


def layer_names(lyp):
    """Kit names by (layer, datatype), from its layer properties."""
    names = {}
    text = Path(lyp).read_text()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
        name = re.search(r"<name>([^<]+)</name>", entry)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    return names


def metal_layers(map_file):
    """GDS layer numbers of the routing and via masks, in the order of the stack, from the flow's layer map."""
    numbers = {}
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and re.fullmatch(r"(Top)?(Metal|Via)\d", words[0]) and words[2].isdigit():
            numbers.setdefault(int(words[2]), words[0])
    return numbers


def classify(key, names, metals):
    name = names.get(key)
    if key[0] in metals:
        return "metal", metals[key[0]], name or f"{metals[key[0]]}.{key[1]}"
    if name is None:
        return "marker", f"{key[0]}/{key[1]}", f"{key[0]}/{key[1]}"
    mask = name.split(".")[0]
    return ("marker" if mask in MARKER_LAYERS else "base"), mask, name


def read_gds(path, label):
    if not Path(path).is_file():
        print(f"masks: {label} FAIL, {path} is missing")
        sys.exit(1)
    layout = db.Layout()
    started = time.time()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"masks: {label} FAIL, {path} has {len(tops)} top cells")
        sys.exit(1)
    print(f"masks: {label} read {path} ({layout.cells()} cells, top {tops[0].name}) in {time.time() - started:.1f} s")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layer names")
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("--out", required=True, help="report of every layer and mask")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    level = args.level

    names = layer_names(args.lyp)
    metals = metal_layers(args.map)
    if not metals:
        print(f"masks: {level} FAIL, no metal or via layer in {args.map}")
        return 1
    before, before_top = read_gds(args.before, level)
    after, after_top = read_gds(args.after, level)
    failures = []
    if before_top.name != after_top.name:
        failures.append(f"top cell {after_top.name} is not {before_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        print(f"masks: {level} FAIL, database units {before.dbu} and {after.dbu} differ")
        sys.exit(1)

    # Pair the layers of both files
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = []
    for layer, datatype in keys:
        info = db.LayerInfo(layer, datatype)
        kind, mask, name = classify((layer, datatype), names, metals)
        entry = {"gds": f"{layer}/{datatype}", "name": name, "kind": kind, "mask": mask,
                 "in_before": before.find_layer(info) is not None, "in_after": after.find_layer(info) is not None}
        entry["before"] = before.layer(info)
        entry["after"] = after.layer(info)
        layers.append(entry)

    # Take the difference of every layer in the hierarchy
    # Cells that both files hold alike are compared once, however often they are placed, and
    # regions merge their shapes, so a layer that is only cut up differently shows no difference.
    store = db.DeepShapeStore()
    store.threads = args.threads
    print(f"masks: {level} comparing {len(layers)} layers, {args.threads} threads")
    started = time.time()
    for layer in layers:
        layer_started = time.time()
        first = db.Region(before_top.begin_shapes_rec(layer["before"]), store)
        second = db.Region(after_top.begin_shapes_rec(layer["after"]), store)
        layer["xor"] = first ^ second
        layer["seconds"] = time.time() - layer_started
        print(f"masks: {level} {layer['name']} ({layer['gds']}) {'same' if layer['xor'].is_empty() else 'changed'}, "
              f"{layer['seconds']:.1f} s", flush=True)
    print(f"masks: {level} compared in {time.time() - started:.1f} s")

    # Judge each layer
    changed_masks = {}
    rows_out = []
    for layer in layers:
        region = layer["xor"]
        polygons = region.count()
        area = region.area() * before.dbu * before.dbu
        differs = not region.is_empty()
        where = ""
        if differs:
            box = region.bbox().to_dtype(before.dbu)
            where = f" near ({box.left:.2f}, {box.bottom:.2f})"
        presence = "" if layer["in_before"] and layer["in_after"] else \
            (" only after" if layer["in_after"] else " only before")
        verdict = "changed" if differs else "same"
        rows_out.append(f"{layer['name']:<22} {layer['gds']:<8} {layer['kind']:<7} {polygons:>8} {area:>14.3f} "
                        f"{layer['seconds']:>7.1f}  {verdict}{presence}{where}")
        key = (layer["kind"], layer["mask"])
        changed_masks[key] = changed_masks.get(key, False) or differs
        if differs and layer["kind"] == "base":
            failures.append(f"base layer {layer['name']} ({layer['gds']}) differs: {polygons} polygons, "
                            f"{area:.3f} um2{where}")
        elif differs and layer["kind"] == "marker":
            failures.append(f"layer {layer['name']} ({layer['gds']}) outside the metal stack differs: "
                            f"{polygons} polygons, {area:.3f} um2{where}")

    metal_order = {mask: index for index, mask in enumerate(metals.values())}
    ordered = sorted(changed_masks, key=lambda key: ({"base": 0, "metal": 1, "marker": 2}[key[0]],
                                                     metal_order.get(key[1], 0), key[1]))
    changed = [mask for kind, mask in ordered if changed_masks[(kind, mask)]]
    unchanged = [mask for kind, mask in ordered if not changed_masks[(kind, mask)]]

    # Write the report
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as report:
        report.write(f"level {level}\nbefore {args.before}\nafter {args.after}\n")
        report.write("texts are not compared, as they make no mask\n\n")
        report.write(f"{'layer':<22} {'gds':<8} {'class':<7} {'polygons':>8} {'xor_area_um2':>14} {'seconds':>7}  "
                     "verdict\n")
        report.write("\n".join(rows_out) + "\n\n")
        summary = [f"masks: {level} changed {' '.join(changed) or 'none'}",
                   f"masks: {level} unchanged {' '.join(unchanged) or 'none'}"]
        summary += [f"masks: {level} FAIL, {failure}" for failure in failures]
        summary.append(f"masks: {level} {'FAIL' if failures else 'PASS'}")
        report.write("\n".join(summary) + "\n")

    print("\n".join(summary))
    print(f"masks: {level} report in {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
