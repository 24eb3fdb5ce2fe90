# Giske-CRS slice: the specification's limits for one hardened slice.
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 18,000 cells, since synthesis settings alone move the count by half.
cells = 36000

[limits]
# The block's 2% static drop at 1.25 times the higher of functional and shift power is shared
# 1.2% top and 0.8% slice; signoff computes drop at functional power alone, hence 0.8 / 1.25.
ir_drop_pct = 0.64

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# The slice outline fixed at RTL freeze from 53% utilization: 1,933.92 x 805.14 um.
[[goal]]
figure = "die_area_um2"
max = 1558000
