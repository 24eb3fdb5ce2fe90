#!/usr/bin/env python3
"""LEF pins against the GDS"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db


class Unreadable(ValueError):
    pass


def read_map(path):
    """{layer: (number, pin datatype, label datatype)} from a LEF/DEF layer map."""
    pins = {}
    labels = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4:
            raise Unreadable(f"{path}:{number}: not a map line: {line.strip()}")
        name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME" and purposes[0].endswith("/PIN"):
            labels[purposes[0][:-4]] = (layer, datatype)
        elif "PIN" in purposes and "NET" not in purposes:
            pins[name] = (layer, datatype)
    # Keep the layers that carry both pins and labels, the metals; the cut layers have no label datatype
    table = {}
    for name, (layer, datatype) in pins.items():
        if name in labels and labels[name][0] == layer:
            table[name] = (layer, datatype, labels[name][1])
    if not table:
        raise Unreadable(f"{path}: no pin layers")
    return table


def read_lef_pins(text, macro, source):
    """{pin: [(layer, (x1, y1, x2, y2) in nm)]} of one macro."""
    found = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not found:
        raise Unreadable(f"{source}: no MACRO {macro}")
    body = found.group(1)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name = match.group(1)
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", match.group(2), re.S | re.M):
            layer = None
            for statement in port.group(1).split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    x1, y1, x2, y2 = (float(word) for word in words[1:])
                    box = (x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1])
                    shapes.append((layer, tuple(round(value * 1000) for value in box)))
                elif words[0] == "CLASS":
                    continue
                else:
                    raise Unreadable(f"{source}: pin {name}: cannot read '{' '.join(words)}'")
        if not shapes:
            raise Unreadable(f"{source}: pin {name} has no shape")
        pins[name] = shapes
    if not pins:
        raise Unreadable(f"{source}: MACRO {macro} has no pin")
    return pins


def read_gds_pins(path, top, layers):
    """Pin boxes, each with the names that mark it, and labels of the top cell, by LEF layer name."""
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise Unreadable(f"{path}: no cell {top}")
    scale = round(layout.dbu * 1000 * 1000) / 1000
    if scale != 1.0:
        raise Unreadable(f"{path}: database unit {layout.dbu} um, not 0.001")
    boxes = {}
    labels = {}
    for name, (number, pin_datatype, label_datatype) in layers.items():
        boxes[name] = {}
        labels[name] = []
        pin_index = layout.find_layer(number, pin_datatype)
        if pin_index is not None:
            for shape in cell.shapes(pin_index).each():
                if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                    box = shape.bbox()
                    marks = boxes[name].setdefault((box.left, box.bottom, box.right, box.top), set())
                    if shape.property(1) is not None:
                        marks.add(str(shape.property(1)))
                elif not shape.is_text():
                    raise Unreadable(f"{path}: a pin shape on {number}/{pin_datatype} is not a rectangle")
        label_index = layout.find_layer(number, label_datatype)
        if label_index is not None:
            for shape in cell.shapes(label_index).each(db.Shapes.STexts):
                point = shape.text.trans.disp
                labels[name].append((shape.text.string, point.x, point.y))

    # Name each pin box by the labels on it too
    for name in layers:
        for box, marks in boxes[name].items():
            marks.update(text for text, x, y in labels[name] if inside((x, y), box))
    return boxes, labels


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def check(lef_path, gds_path, map_path, top):
    layers = read_map(map_path)
    pins = read_lef_pins(Path(lef_path).read_text(errors="replace"), top, lef_path)
    boxes, labels = read_gds_pins(gds_path, top, layers)
    print(f"check_lef_pins: {top}: {len(pins)} pins in {lef_path}, read {gds_path}")

    failures = []
    rects = 0
    matched = 0
    labelled = 0
    used = {name: set() for name in layers}
    for pin, shapes in sorted(pins.items()):
        missing = []
        for layer, box in shapes:
            if layer not in layers:
                raise Unreadable(f"{lef_path}: pin {pin} on {layer}, which the map has no pin datatype for")
            rects += 1
            # A shape marked with other names only is another pin's
            marks = boxes[layer].get(box)
            if marks is not None and (not marks or pin in marks):
                matched += 1
                used[layer].add(box)
            else:
                missing.append(f"{layer} {tuple(value / 1000 for value in box)}")
        if missing:
            failures.append(f"{pin}: no GDS pin shape at {missing[0]}"
                            + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
        if any(text == pin and inside((x, y), box) for layer, box in shapes for text, x, y in labels[layer]):
            labelled += 1
        else:
            failures.append(f"{pin}: no label on its pin shapes")

    # Pin shapes and labels in the GDS that the LEF lacks
    extra_boxes = sum(len(set(boxes[layer]) - used[layer]) for layer in layers)
    extra_labels = sorted({text for layer in layers for text, _, _ in labels[layer]} - set(pins))
    if extra_boxes:
        failures.append(f"{extra_boxes} GDS pin shapes are no LEF pin's")
    if extra_labels:
        failures.append(f"{len(extra_labels)} GDS labels name no LEF pin, such as {', '.join(extra_labels[:5])}")

    print(f"check_lef_pins: {top}: {matched} of {rects} pin rectangles at the same place and layer, "
          f"{labelled} of {len(pins)} pins labelled, {extra_boxes} extra shapes, {len(extra_labels)} extra labels")
    for failure in failures[:10]:
        print(f"  FAIL: {failure}")
    if len(failures) > 10:
        print(f"  ... and {len(failures) - 10} more")
    return failures


def self_test(arguments):
    text = Path(arguments.lef).read_text(errors="replace")
    rect = re.search(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;)", text, re.M)
    if not rect:
        print("check_lef_pins: self-test found no RECT to move")
        return 1

    # Move the first pin rectangle by 0.48 um, two routing pitches
    moved = f"{rect.group(1)}{float(rect.group(2)) + 0.48:.3f}{rect.group(3)}{float(rect.group(4)) + 0.48:.3f}{rect.group(5)}"
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / Path(arguments.lef).name
        bad.write_text(text[:rect.start()] + moved + text[rect.end():])
        print(f"check_lef_pins: self-test on {bad}, one pin rectangle moved by 0.48 um")
        failures = check(bad, arguments.gds, arguments.map, arguments.top)
    if not failures:
        print("check_lef_pins: self-test FAIL, the moved pin passed")
        return 1
    print("check_lef_pins: self-test pass, the moved pin was caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Finds every LEF pin of a block on its layer and place in the block's GDS.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--gds", required=True, help="GDS of the same block")
    parser.add_argument("--map", required=True, help="the platform's LEF/DEF layer map (.map)")
    parser.add_argument("--top", required=True, help="macro and cell name")
    parser.add_argument("--self-test", action="store_true", help="move one pin in a copy of the LEF and expect a failure")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            return self_test(arguments)
        failures = check(arguments.lef, arguments.gds, arguments.map, arguments.top)
    except (OSError, ValueError) as error:
        print(f"check_lef_pins: FAIL, cannot read the inputs: {error}")
        return 2
    print(f"check_lef_pins: {arguments.top}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
