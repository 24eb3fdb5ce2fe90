# Top layout stream

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
queue_macro = "RM_IHPSG13_1P_256x64_c2_bm_bist"
design = "crs_top"

# Read the routed DEF over the technology, cell and macro views
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", queue_macro + ".lef"),
    os.path.abspath(slice_lef),
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
print(f"gds: read {def_file}")

# Empty the cells that the views made, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the slice, whose layout carries its own copies of the kit's cells,
# then the kit's cells and the queue where the slice has none
merged = pya.LoadLayoutOptions()
layout.read(slice_gds, merged)
print(f"gds: merged {slice_gds}")
merged.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in (os.path.join(platform, "gds", "sg13g2_stdcell.gds"), os.path.join(platform, "gds", queue_macro + ".gds")):
    layout.read(path, merged)
    print(f"gds: merged {path}")

# Keep the top's tree and check that every cell placed in it has a layout
# The kit's memories hold a few empty cells of their own, so only the top's
# children are checked.
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))
children = [result.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty() and not cell.name.startswith("VIA_")]
if empty:
    print(f"gds: FAIL, {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)
stream = pya.SaveLayoutOptions()
stream.format = "GDS2"
result.write(out, stream)
print(f"gds: wrote {out}, {result.cells()} cells")
