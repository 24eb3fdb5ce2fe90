# Code replica server constraints

set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture}} {
  error "crs_top.sdc: unknown mode $mode"
}

# Core clock
# Core period of the 130 MHz grade, with the 3% setup uncertainty on it; shift stays at 20 ns.
# The uncertainty is written as 0.231 ns, since 3% of the period is 0.23076 ns and the limit asks for
# at least 0.231 ns.
set grade_period 7.692
if {$mode eq "shift"} {
  set core_period 20.0
  set core_setup_uncertainty 0.6
} else {
  set core_period $grade_period
  set core_setup_uncertainty 0.231
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
# In shift and capture the ring flip-flops take their group's core clock
# through the ring clock mux, so ring_clk has no clock there.
set ring_period 40.0
if {$mode eq "func"} {
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
} else {
  # Every ring clock mux deselects ring_clk while test_mode is high, and the
  # tester holds it low, so it reaches no register in the test modes.
  set_case_analysis 0 [get_ports ring_clk]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# test_mode is a static strap: low in functional mode, high in both test modes.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports test_mode]
}

# Functional mode and broadside capture both run with scan enable low; it is
# timed as data in shift only.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
  # The late slices' scan-enable latch passes that low level, and the timer
  # carries no constant through a latch, so its output is held here too.
  set_case_analysis 0 [get_pins u_late_scan_en_latch.u_cell/Q]
}

# Find the stagger muxes
set stagger_selects [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_mux2*" *stagger*] -filter "lib_pin_name == S"]

# In shift each stagger mux takes its delayed tap. The select is held here,
# not at scan_en, because scan_en itself is timed as data at shift speed.
if {$mode eq "shift"} {
  set_case_analysis 1 $stagger_selects
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port groups
set epoch_inputs [get_ports {epoch_strobe epoch_tag[*]}]
set load_inputs [get_ports {load_valid load_addr[*] load_data[*]}]
set load_outputs [get_ports load_ready]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set replica_outputs [get_ports {replica_data[*] replica_valid[*]}]
set reset_inputs [get_ports {rst_n ring_rst_n}]

# Budgets count from the mean arrival of the core clock at the top's registers.
# A layout session with every mode loaded names its own register for each mode (core_reference_pin),
# because the helper then ranks registers over the scenes of all modes.
source /opt/signoff/sdc.tcl
if {[info exists ::core_reference_pin($mode)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set core_arrival [list -clock clk -reference_pin [get_pins $::core_reference_pin($mode)]]
} else {
  set core_arrival [at_mean_arrival clk]
}

# Epoch interface
set_input_delay {*}$core_arrival -max 3.8 $epoch_inputs
set_input_delay {*}$core_arrival -min 0.0 $epoch_inputs

# Code-load interface
set_input_delay {*}$core_arrival -max 4.6 $load_inputs
set_input_delay {*}$core_arrival -min 0.0 $load_inputs
set_output_delay {*}$core_arrival -max 4.6 $load_outputs
set_output_delay {*}$core_arrival -min 0.0 $load_outputs

# Replica interface
set_output_delay {*}$core_arrival -max 3.4 $replica_outputs
set_output_delay {*}$core_arrival -min 0.0 $replica_outputs

# Code-load and epoch port registers in shift
# Scan enable is high at every shift edge, so the port registers and the load handshake's ready register
# take SCD there and their functional D pins are never sampled; the capture pulses sample them, and
# capture times them. Their hold check in shift is moved one shift edge back, so the padding on the inputs
# is sized on func and capture, and the ports keep a hold check. The gate-level scan simulation must
# assert scan enable high at these registers at every shift edge.
if {$mode eq "shift"} {
  set port_register_data [get_pins {u_load_path.port_*/D u_load_path.ready_q*/D u_epoch_pipe.input_*/D}]
  set_multicycle_path -hold 1 -from [concat $load_inputs $epoch_inputs] -to $port_register_data
}

# Ring interface
if {$mode eq "func"} {
  set ring_arrival [at_mean_arrival ring_clk]
  set_input_delay {*}$ring_arrival -max 20.0 $ring_inputs
  set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
  set_output_delay {*}$ring_arrival -max 20.0 $ring_outputs
  set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs
} else {
  # The ring has a port budget on ring_clk only. In the test modes the tester
  # holds the ring ports still across shift and capture, so they get one core
  # period as a plain bound and no hold check.
  set_max_delay -ignore_clock_latency $core_period -from $ring_inputs
  set_false_path -hold -from $ring_inputs
  set_max_delay -ignore_clock_latency $core_period -to $ring_outputs
  set_false_path -hold -to $ring_outputs
}

# Scan interface
if {$mode eq "shift"} {
  # The tester drives scan_in and scan_en and samples scan_out against the edge of clk at the block's
  # pin, so these ports count from that edge with no reference register. Each chain starts at a
  # lockup latch on the undelayed clock, which holds its input across the later groups' edges.
  set scan_enable [get_ports scan_en]
  set_input_delay -clock clk -max 8.0 [concat $scan_inputs $scan_enable]
  set_input_delay -clock clk -min 0.0 [concat $scan_inputs $scan_enable]
  set_output_delay -clock clk -max 8.0 $scan_outputs
  set_output_delay -clock clk -min 0.0 $scan_outputs
} else {
  # Scan data is shifted only with scan_en high, so outside shift the scan
  # ports carry nothing that is captured or observed. Bound them by one core
  # period to keep their wires short, with no hold check.
  set_max_delay -ignore_clock_latency $core_period -from $scan_inputs
  set_false_path -hold -from $scan_inputs
  set_max_delay -ignore_clock_latency $core_period -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}

# Resets
# Both resets assert asynchronously. In functional mode they reach only their
# synchronizers, so their release is bounded by one period of the clock that
# they release into.
if {$mode eq "func"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
} else {
  # In the test modes the resets reach every flip-flop and every slice's reset
  # pins through the bypass muxes. The tester changes them at shift speed and
  # never between capture pulses, so the bound is the 20 ns shift period.
  set_max_delay -ignore_clock_latency 20.0 -from $reset_inputs
}
# Assertion is asynchronous, so a hold check from the ports means nothing.
set_false_path -hold -from $reset_inputs

# Ring and core crossings
if {$mode eq "func"} {
  # Every crossing passes a two-stage or toggle synchronizer, or a snapshot
  # that is read only after its toggle has been synchronized. Bound each path
  # by one core period so that the synchronizer's settling time is kept, and
  # drop hold, which has no meaning between asynchronous clocks.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
  # Hold between asynchronous clocks has no fixed edge to check against.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# Slice ring outputs
# The slices' timing views also have arcs from clk to their ring outputs,
# which exist only with test_mode high, when the slice's ring clock mux takes
# clk. With test_mode low the ring flip-flops run on ring_clk alone, so the
# arcs are disabled in functional mode.
if {$mode eq "func"} {
  foreach slice [get_cells -filter "ref_name == crs_slice" *] {
    foreach pin [get_pins -of_objects $slice -filter "lib_pin_name =~ ring_out_*"] {
      set_disable_timing -from clk -to [get_property $pin lib_pin_name] $slice
    }
  }
}

# Stagger groups in shift
if {$mode eq "shift"} {
  source [file join $constraints_dir crs_top_stagger.sdc]
}
