# Slice GDS merge

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
parser.add_argument("--map", required=True, help="the platform's layer map")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
parser.add_argument("--allow-empty", default="^$", help="cells that the macros' own GDS leave empty")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the LEFs and map by absolute path
# A technology's LEF paths count from the DEF's folder, and a DEF read from elsewhere loses its vias with only a
# warning, so the paths are set here rather than taken from the .lyt.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = str(Path(args.map).resolve())
options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {args.top}")

# Empty the cells that the LEFs gave, keeping the vias, so that the kit's layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    print(f"gds: merging {gds}")
    layout.read(gds)

# Copy the top cell's tree alone into the output
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# Check that every placed cell has a layout
allowed = re.compile(args.allow_empty)
empty = sorted(cell.name for cell in merged.each_cell()
               if cell.is_empty() and cell.name != args.top and not allowed.match(cell.name))
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")
orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: cells outside the top: {', '.join(orphans[:10])}")

# Check that every port of the DEF has its label
# The layer map puts the DEF's pin names on each metal's label datatype (25), where LVS reads the top's ports.
ports = set()
with open(args.def_file) as def_text:
    in_pins = False
    for line in def_text:
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.lstrip().startswith("- "):
            ports.add(line.split()[1].replace("\\", ""))
label_datatype = 25
labelled = set()
for index in merged.layer_indexes():
    if merged.get_info(index).datatype == label_datatype:
        labelled.update(shape.text.string for shape in merged_top.shapes(index).each(db.Shapes.STexts))
unlabelled = sorted(ports - labelled)
if unlabelled:
    sys.exit(f"gds: {len(unlabelled)} ports have no label: {', '.join(unlabelled[:10])}")
print(f"gds: {len(ports)} ports labelled on datatype {label_datatype}")

merged.write(args.out)
print(f"gds: wrote {args.out}, {sum(1 for _ in merged.each_cell())} cells")
