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

# The slice alone, for what the top's bench never drives: its ring node with test_mode high, which the ring clock
# mux clocks with clk, beside the same frames in functional mode.
[[extra_bench]]
top = "slice_ring_tb"
files = ["tb/crs_tb_pkg.sv", "tests/slice/slice_ring_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+mode=func", "+mode=test"]

# The slice alone again, for bank traffic that the top cannot time: a hypothesis dispatched in the cycle that its
# channel's credit returns after a flush, and code writes offered while bist_en is high.
[[extra_bench]]
top = "slice_bank_tb"
files = ["tb/crs_tb_pkg.sv", "tests/slice/slice_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stale_prefetch", "+test=bist_write"]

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring.u_status.release_stage"]
modes = ["func"]
reason = "the status crossing samples the slice's core reset on ring_clk through its two-stage release synchronizer, which keeps the ring side reading 0 with its request open while the core is in reset"

# Naming rst_n above makes it an asynchronous input in every mode; in the test modes the slice's reset
# bypasses its pipeline.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the reset reaches every register straight from the pin, and the tester changes it only while clk is stopped"

# Hand-off views kept in views/, as make views-commit copies them from the build
[[rebuilt]]
committed = "views/crs_slice/crs_slice.lef"
built = "build/flow_slice/views/crs_slice.lef"

[[rebuilt]]
committed = "views/crs_slice/crs_slice_slow.lib"
built = "build/flow_slice/views/crs_slice_slow.lib"

[[rebuilt]]
committed = "views/crs_slice/crs_slice_typ.lib"
built = "build/flow_slice/views/crs_slice_typ.lib"

[[rebuilt]]
committed = "views/crs_slice/crs_slice_fast.lib"
built = "build/flow_slice/views/crs_slice_fast.lib"

[[rebuilt]]
committed = "views/crs_slice/crs_slice_func.sdc"
built = "build/views/crs_slice/crs_slice_func.sdc"

[[rebuilt]]
committed = "views/crs_slice/crs_slice_shift.sdc"
built = "build/views/crs_slice/crs_slice_shift.sdc"

[[rebuilt]]
committed = "views/crs_slice/crs_slice_capture.sdc"
built = "build/views/crs_slice/crs_slice_capture.sdc"
