include = "signoff/crs_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow_top/synth/crs_top.v"
def = "build/flow_top/final/crs_top.def"
gds = "build/flow_top/final/crs_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/crs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crs_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/crs_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/crs_tb_pkg.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/crs_tb_pkg.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "crs_slice"
lef = "build/flow_slice/views/crs_slice.lef"
gds = "build/flow_slice/final/crs_slice.gds"
lib = { slow = "build/flow_slice/views/crs_slice_slow.lib", typical = "build/flow_slice/views/crs_slice_typ.lib", fast = "build/flow_slice/views/crs_slice_fast.lib" }

# Clocks, resets and the ports that the specification gives no budget in a mode take the
# chip's standard driver and load.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20
