include = "signoff/crs_slice.limits.toml"
design = "designs/crs_slice.json"
patience = 2

[files]
synth = "build/flow_slice/synth/crs_slice.v"
def = "build/flow_slice/final/crs_slice.def"
gds = "build/flow_slice/final/crs_slice.gds"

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
