# Giske-CRS top level: the specification's limits for the server with its four slices.
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 10,000 cells of the top's own logic.
cells = 20000

[limits]
# The block's 2% static drop at 1.25 times the higher of functional and shift power is shared
# 1.2% top and 0.8% slice; signoff computes drop at functional power alone, hence 1.2 / 1.25.
ir_drop_pct = 0.96

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Core clock of release 2.0, the 130 MHz grade of the 117.5 MHz part, in functional and capture
# modes: 3% setup uncertainty, 50 ps hold. Release 1.3 and earlier keep 8.511 ns and 0.255 ns in
# their own release commits.
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

# Shift clock, 50 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Register ring clock, 25 MHz, asynchronous to the core clock; in test modes the ring runs on clk.
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Replicas to the correlator array.
[[timing.port]]
name = "replica_*"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# Epoch strobe and block tag from the replay controller.
[[timing.port]]
name = "epoch_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# Code-load writes from the distant chip fabric, both directions.
[[timing.port]]
name = "load_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 20

# Register ring at 25 MHz.
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports from the tester, timed at shift speed against the clock at the block's pin: the chip's
# scan registers get the undelayed clock, while the top's own registers shift two stagger steps later.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20
against = "pin"

# Throughput of the sustained workload: four samples per channel per cycle, no channel starved.
[[goal]]
figure = "bench_samples_per_cycle"
min = 128

[[goal]]
figure = "bench_starved_cycles"
max = 0

# Epoch strobe to a channel's first replica sample.
[[goal]]
figure = "bench_epoch_latency_cycles"
max = 15

# The outline fixed at RTL freeze from 53% slice utilization: 7,866.72 x 1,045.14 um.
[[goal]]
figure = "die_area_um2"
max = 8223000
