include = "signoff/crs_slice.limits.toml"
name = "crs_slice"
design = "$source/designs/crs_slice.json"
patience = 2

# The base is release 2.0's routed slice, the change's sources a patched copy of rtl/
[vars]
base = "build/flow_slice"
layout = "build/eco/flow_slice/final"
source = "build/eco/source"
synth = "build/eco/synth"

[files]
synth = "$synth/slice/crs_slice.v"
def = "$layout/crs_slice.def"
gds = "$layout/crs_slice.gds"

# Metal-only change on release 2.0's slice
# The start is the base's final DEF, which the change's start check holds to views/release20/layout_digests.txt.
# Base layers hold every cell, fill included, where it stood, and the outline, pins and pin order are what the
# top's floorplan reads. The layers named here keep their wires, vias and fill: TopVia1 and TopMetal1 carry the
# slice's power grid, and TopVia2 and TopMetal2 the top's grid above it. Metal1 to Metal5 and the vias between
# them are left out, because the new wires run there.
[frozen]
start = "$base/final/crs_slice.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# No cell added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/crs_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crs_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/crs_slice.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/crs_tb_pkg.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# The slice is tested where it stands, in the top's bench, whose queue holds this macro.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/crs_tb_pkg.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# Slice port budgets, derived in the constraints document: top registers up to 1.8 mm north, the
# output alignment registers right below the south edge.
[[timing.port]]
name = "rst_n"
input_ns = [0.1, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "flush"
input_ns = [0.1, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clear"
input_ns = [0.1, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "epoch_*"
input_ns = [0.1, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "disp_*"
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "wr_*"
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "slice_index*"
modes = ["func"]
input_ns = [0.1, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "slice_index*"
modes = ["shift", "capture"]
input_ns = [0.1, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [2.0, 4.5]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan is stitched into the placed slice; the RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and stitched into chains by place after global placement"

# Crossings between clk and ring_clk, which only func has: in the test modes the ring runs on clk through its mux.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.enable_q", "u_ring.u_status.answer", "u_ring.u_status.request"]
reason = "the channel enables and the status handshake's request and answer each pass a two-stage crs_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status.snapshot"]
to = ["u_ring.u_status.status_q"]
reason = "the status snapshot is held from the answer until the next request has crossed; the ring loads status_q only when the synchronized answer equals its request"
