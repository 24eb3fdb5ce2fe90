# Top configuration shared by the whole run and the run with the kit's extra DRC rules
design = "design.json"
patience = 4

# The layout is the final one; the hold recovery extracts the ECO's layout with -D layout=FOLDER.
[vars]
layout = "build/flow_top/final"
# The slice's models are characterised on sign-off's extraction of the routed slice at each corner, in
# the folder that the top's flow reads them from (SLICE_MODELS in the top's make rules).
slice_models = "build/flow_slice/models"
slice_gds = "build/flow_slice/final/crs_slice.gds"
slice_report = "build/signoff/crs_slice/report.json"

[files]
synth = "build/flow_top/synth/crs_top.v"
def = "$layout/crs_top.def"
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
lef = "$slice_models/crs_slice.lef"
gds = "$slice_gds"
report = "$slice_report"
lib = { slow = "$slice_models/crs_slice_slow.lib", typical = "$slice_models/crs_slice_typ.lib", fast = "$slice_models/crs_slice_fast.lib" }

# Clocks, resets and the ports that the specification gives no budget in a mode take the
# chip's standard driver and load.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Lockup latches of the scan chains and the late slices' scan-enable latch.
[[allow]]
what = "latch"
names = ["scan_lockup_*", "u_late_scan_en_latch.u_cell"]
reason = "negative-level lockup latches between stagger groups and on each scan_in, and the scan-enable latch of the late slices"

# Scan chains are stitched after placement; in functional mode scan_en is low and the chains carry nothing.
# The latches into the slices drive the slices' scan inputs, which the RTL ties low and which no slice
# register takes while scan_en is low, so they are held at the RTL's value for the comparison.
[[inserted]]
hold = { scan_en = 0, "crs_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched after placement, and the slices ignore scan_in while scan_en is low"

# Registers on scan port paths that shift on other stagger groups than the top's.
[[timing.offset]]
name = ["u_slice0", "u_slice1"]
reason = "the early slices take scan_en straight from the port and shift one and two stagger steps before the top's registers"

[[timing.offset]]
name = ["scan_lockup_in_*"]
reason = "each scan_in lockup flip-flop takes its bit on the falling edge of an inverted tree of its own from the top group's stagger mux, half a period and two stagger steps after the clock's edge at the pin against which the scan ports are timed"

[[timing.offset]]
name = ["scan_retime_out_*"]
reason = "each chain ends in a retiming flip-flop on the second group's clock, one stagger step before the top's registers, so that scan_out meets its budget from the clock's edge at the pin"

[[timing.offset]]
name = ["u_late_scan_en_latch.u_cell"]
reason = "the late slices' scan-enable latch is clocked by the top's group, two stagger steps after the clock's edge at the pin against which scan_en is timed"

# Six TopMetal2 taps a rail, three on the strap pair nearest each long edge, at a sixth, a half and
# five sixths of the die's width, on the 24 um TopMetal2 straps (the floorplan document's power grid table).
[power]
sources.VDD = [
  ["TopMetal2", 1309.84, 43.78], ["TopMetal2", 3929.52, 43.78], ["TopMetal2", 6549.20, 43.78],
  ["TopMetal2", 1309.84, 1025.50], ["TopMetal2", 3929.52, 1025.50], ["TopMetal2", 6549.20, 1025.50],
]
sources.VSS = [
  ["TopMetal2", 1309.84, 17.78], ["TopMetal2", 3929.52, 17.78], ["TopMetal2", 6549.20, 17.78],
  ["TopMetal2", 1309.84, 999.50], ["TopMetal2", 3929.52, 999.50], ["TopMetal2", 6549.20, 999.50],
]

# The delay lines act only in shift, which the functional testbench does not run; the stagger
# simulation times them instead.
[[mutants.keep]]
module = "crs_delay_step"
reason = "its delays are its function, and they act only on the shift clocks, which the stagger simulation checks edge by edge"

# Resets, released through their two-stage synchronizers in functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset is released through its own two-stage synchronizer on the top clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func"]
reason = "the ring reset is released through its own two-stage synchronizer on the ring clock"

# Scan chain data outside shift.
# It stands ahead of the ring's synchronisers, since a chain can end on a ring register, whose path to
# its chain's retiming flip-flop is scan data and no crossing. No slice chain starts at a ring register
# any more, so the slices' scan inputs take no crossing.
[[crossing]]
scheme = "static"
from = ["scan_in", "u_top_ring.*"]
to = ["scan_lockup_*", "scan_retime_out_*"]
modes = ["func", "capture"]
reason = "scan_en is low outside shift, so the chains' lockup elements and their retiming flip-flops carry nothing that is captured or observed"

# Ring commands and status handshakes between the ring and core clocks.
[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring.run_q", "u_top_ring.u_bist_command.acknowledge", "u_top_ring.u_bist_command.request",
        "u_top_ring.u_clear_command.acknowledge", "u_top_ring.u_clear_command.request",
        "u_top_ring.u_flush_command.acknowledge", "u_top_ring.u_flush_command.request",
        "u_top_ring.u_status.answer", "u_top_ring.u_status.request"]
modes = ["func"]
reason = "each ring command and the status request and answer are toggles that cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring.u_status.snapshot"]
to = ["u_top_ring.u_status.status_q"]
modes = ["func"]
reason = "the status snapshot is held still and read on the ring clock only after its answer toggle has passed the answer synchronizer"

# The released core reset, sampled on the ring clock at the top node and at each slice's reset pin.
[[crossing]]
scheme = "reset"
from = ["u_top_reset_pipe.stage[1]"]
modes = ["func"]
reason = "the released core reset reaches the ring clock only through two-stage synchronizers: the status crossing's release_stage and each ring command's u_release_sync, which drop commands while the core is in reset"

[[crossing]]
scheme = "other"
from = ["g_slice_reset[*].u_reset_pipe.stage"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "inside each slice the reset pin reaches ring_clk only at the status crossing's two-stage release synchronizer (u_ring.u_status.release_stage), which the slice's own run lists as a reset crossing"

# The slices' ring pins, which their views time against both clocks.
[[crossing]]
scheme = "static"
from = ["u_top_ring.u_node.data_q", "u_top_ring.u_node.valid_q", "u_ring_reset_sync.stage"]
to = ["u_slice*.ring_in_data", "u_slice*.ring_in_valid", "u_slice*.ring_rst_n"]
modes = ["func"]
reason = "in functional mode the slices' ring registers run on ring_clk, as the top's ring node does; their views time these pins against clk too, for the test modes"

# Test modes, in which the resets bypass their synchronizers and the tester holds the ring inputs.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the resets reach every register straight from the ports, and the tester changes them only while clk is stopped"

[[crossing]]
scheme = "other"
from = ["ring_in_valid", "ring_in_data"]
modes = ["shift", "capture"]
reason = "the ring is idle in the test modes, and the tester holds its inputs still across shift and capture"


# Hand-off views kept in views/, as make views-commit copies them from the build
[[rebuilt]]
committed = "views/crs_top/crs_top.lef"
built = "build/views/crs_top/crs_top.lef"

[[rebuilt]]
committed = "views/crs_top/crs_top_slow.lib"
built = "build/views/crs_top/crs_top_slow.lib"

[[rebuilt]]
committed = "views/crs_top/crs_top_typ.lib"
built = "build/views/crs_top/crs_top_typ.lib"

[[rebuilt]]
committed = "views/crs_top/crs_top_fast.lib"
built = "build/views/crs_top/crs_top_fast.lib"

[[rebuilt]]
committed = "views/crs_top/crs_top_func.sdc"
built = "build/views/crs_top/crs_top_func.sdc"

[[rebuilt]]
committed = "views/crs_top/crs_top_shift.sdc"
built = "build/views/crs_top/crs_top_shift.sdc"

[[rebuilt]]
committed = "views/crs_top/crs_top_capture.sdc"
built = "build/views/crs_top/crs_top_capture.sdc"
