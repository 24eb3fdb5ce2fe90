# Code replica slice constraints

# Pick the mode
# Synthesis and layout read this file without a mode and get the flow mode: functional clocks with test_mode and
# scan_en left free, so that one run also meets capture timing in the ring and a shift-speed scan enable.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift capture flow}} {
  error "crs_slice.sdc: mode '$mode' is none of func, shift, capture, flow"
}

# Core clock
# Core period of the 130 MHz grade, with the 3% setup uncertainty on it; shift stays at 20 ns.
set core_period 7.692
if {$mode eq "shift"} {
  create_clock -name clk -period 20.0 [get_ports clk]
  set_clock_uncertainty -setup 0.6 [get_clocks clk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
  # Round the 3% up to the whole picosecond (0.231 ns), since 0.23076 ns falls under the stated uncertainty.
  set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period * 1000.0) / 1000.0}] [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
if {$mode in {func flow}} {
  create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode ne "flow"} {
  # test_mode is static for a whole session; with it high the ring flip-flops take clk through their clock mux.
  set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
}
if {$mode in {func capture}} {
  # scan_en is held low outside shift: capture is broadside, so the enable changes only while clk is stopped.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {shift capture}} {
  # ring_clk is stopped in test modes, where the clock mux gives the ring flip-flops clk.
  set_case_analysis 0 [get_ports ring_clk]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Core reset
# The top's reset pipeline register sits in its north strip, up to 1.8 mm away.
set_input_delay {*}$core -max 4.5 [get_ports rst_n]
set_input_delay {*}$core -min 0.1 [get_ports rst_n]

# Dispatch, epoch, code load and BIST inputs
set north_inputs [get_ports {disp_valid disp_channel* disp_entry* flush clear epoch_strobe epoch_tag* \
  wr_valid wr_bank* wr_addr* wr_data* bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_compare \
  bist_expect bist_clear}]
# A top register (0.5 ns) and 1.8 mm of repeated wire (1.6 ns) take 2.1 ns; the slack is split with the slice.
set_input_delay {*}$core -max 4.5 $north_inputs
# The fastest top register gives its output 0.1 ns after the edge at the fast corner, wire aside.
set_input_delay {*}$core -min 0.1 $north_inputs

# Dispatch, code load and BIST outputs
set north_outputs [get_ports {disp_release* wr_done* bist_fail*}]
# 1.8 mm of repeated wire, the top register's setup and the skew between the trees take 2.2 ns.
set_output_delay {*}$core -max 4.5 $north_outputs
# The top mends hold of its own registers on its side of the wire.
set_output_delay {*}$core -min 0.0 $north_outputs

# Replica and status outputs
set south_outputs [get_ports {replica_data* replica_valid* busy}]
# The output alignment registers lie in the top's south strip right below the slice, under 0.3 mm away.
set_output_delay {*}$core -max 3.0 $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# Register ring
# slice_index is tied by the top and sets the ring node number, so it takes the ring's budget.
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n slice_index*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
if {$mode in {func flow}} {
  set ring [at_mean_arrival ring_clk]
  # Half the 40 ns ring period on each side of the port, as at the server's ring ports.
  set_input_delay {*}$ring -max 20.0 $ring_inputs
  set_input_delay {*}$ring -min 0.1 $ring_inputs
  set_output_delay {*}$ring -max 20.0 $ring_outputs
  set_output_delay {*}$ring -min 0.0 $ring_outputs
}
if {$mode ne "func"} {
  set ring [concat $core -add_delay]
  # In test modes the ring runs on clk, so its ports take the north budgets.
  set_input_delay {*}$ring -max 4.5 $ring_inputs
  set_input_delay {*}$ring -min 0.1 $ring_inputs
  set_output_delay {*}$ring -max 4.5 $ring_outputs
  set_output_delay {*}$ring -min 0.0 $ring_outputs
}

# Scan
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
if {$mode eq "shift"} {
  # A lockup latch at the top opens at the 10 ns half period; with its delay and the wire the bit lands by 12 ns.
  set_input_delay {*}$core -max 12.0 $scan_inputs
  # A latch clocked two stagger steps (7.3 ns) ahead of this slice opens 2.7 ns after its edge.
  set_input_delay {*}$core -min 2.0 $scan_inputs
  # A latch clocked two stagger steps ahead closes 12.7 ns after this slice's edge, less its setup and the wire.
  set_output_delay {*}$core -max 9.0 $scan_outputs
  # A latch on this slice's own clock closes at the edge itself.
  set_output_delay {*}$core -min 0.0 $scan_outputs
} else {
  # Outside shift the chains carry no captured data, but their ends stay timed, on the north budgets.
  set_input_delay {*}$core -max 4.5 $scan_inputs
  set_input_delay {*}$core -min 0.1 $scan_inputs
  set_output_delay {*}$core -max 4.5 $scan_outputs
  set_output_delay {*}$core -min 0.0 $scan_outputs
}

# Core and ring clock crossings
if {$mode in {func flow}} {
  # Ring registers that the core reads pass a synchronizer: bound the skew between bits to one core period.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # Core registers that the ring reads are held stable by a handshake: the same bound.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # The core reset pin reaches ring_clk only at the status crossing's two-stage release synchronizer, as one bit
  # that no other bit has to match. Its 4.5 ns budget counts from the core clock's arrival at the slice's registers
  # (2.65 ns at the slow corner), which the one-period bound does not ignore, and leaves the pin's own buffer about
  # 0.2 ns. Two core periods keep the ring side's view of the reset within one ring period of the core's. The
  # flow builds to the same bound: held to one period, its repairs took the pin's own buffer out.
  set_max_delay [expr {2.0 * $core_period}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
  # The clocks are asynchronous, so no hold relation exists between their edges.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # Likewise from the core to the ring.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# Ring ports in the flow mode
if {$mode eq "flow"} {
  # With test_mode free the ring registers take both clocks through their mux, but a ring port is timed on ring_clk
  # only while the ring runs on ring_clk (func) and on clk only while it runs on clk (shift, capture). Cut each
  # port's pairing with the other clock at the ring registers, which no mode has; the 20 ns ring budget otherwise
  # meets the one-period bound between the clocks.
  set_false_path -from [get_clocks ring_clk] -through $ring_inputs -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $ring_inputs -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through $ring_outputs -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $ring_outputs -to [get_clocks ring_clk]
  # scan_en changes only in shift, where ring_clk is stopped and the ring registers take clk, and func holds it
  # low. Cut its pairing with ring_clk, which no mode has; at 7.692 ns the 4.5 ns budget misses the one-period
  # bound into the ring registers' enable pins by 0.47 ns, and the repairs spent area on it.
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
}
