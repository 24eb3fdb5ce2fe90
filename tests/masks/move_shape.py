#!/usr/bin/env python3
"""GDS copy with one base-layer shape moved"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--layer", default="1/0", help="GDS layer/datatype of the shape, Activ by default")
    parser.add_argument("--shift-um", type=float, default=0.2)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    number, datatype = (int(part) for part in args.layer.split("/"))
    layer = layout.find_layer(db.LayerInfo(number, datatype))
    if layer is None:
        print(f"move shape: FAIL, {args.gds} has no layer {args.layer}")
        return 1

    # Count how often each cell is placed in the flat layout
    top = layout.top_cell()
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] = placed.get(instance.cell_index, 0) + count * instance.size()

    # Take the cell with shapes on the layer that is placed the fewest times,
    # so that the move changes little of the flat layout
    candidates = []
    for cell in layout.each_cell():
        if not placed.get(cell.cell_index()):
            continue
        shapes = [shape for shape in cell.shapes(layer).each() if shape.is_box() or shape.is_polygon()
                  or shape.is_path()]
        if shapes:
            candidates.append((placed[cell.cell_index()], cell.name, cell, shapes[0]))
    if not candidates:
        print(f"move shape: FAIL, no shape on {args.layer} in {args.gds}")
        return 1
    placements, name, cell, shape = min(candidates, key=lambda entry: (entry[0], entry[1]))

    # Move the shape and write the copy
    before = shape.dbbox()
    shape.transform(db.DTrans(args.shift_um, 0.0))
    layout.write(args.out)
    print(f"move shape: {name} ({placements} placements), shape on {args.layer} at "
          f"({before.left:.3f}, {before.bottom:.3f}) moved {args.shift_um} um east, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
