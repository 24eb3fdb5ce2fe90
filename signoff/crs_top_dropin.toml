# Release 2.0's top as a drop-in part for release 1.3, for a frozen run of its own
include = "signoff/crs_top.limits.toml"
name = "crs_top"
design = "design.json"

# The layout judged, and release 1.3's final DEF as make release-1.3 rebuilds it in its work tree
[vars]
layout = "build/flow_top/final"
release13 = "build/releases/1.3/build/eco/flow_top/final/crs_top.def"
slice_lef = "build/flow_slice/views/crs_slice.lef"

[files]
def = "$layout/crs_top.def"

# The slice keeps its outline and pins in release 2.0, so one abstract reads both layouts.
[[macro]]
name = "crs_slice"
lef = "$slice_lef"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Release 2.0 replaces release 1.3 on the same chip, so the ports, their pin shapes, their order along each
# edge and the die and core outline must stand as in release 1.3. Every cell and wire inside may differ.
[frozen]
start = "$release13"
keep = ["ports", "pins", "pin_order", "outline"]
