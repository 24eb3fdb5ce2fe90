# Top placement

source [file join [file dirname [info script]] setup.tcl]

# Read the previous stage
read_db $::env(RESULTS_DIR)/floorplan/crs_top.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep the stagger delay lines and clock muxes as instantiated
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match u_stagger.* [$inst getName]] || [string match u_ring_clock_mux.* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "place: $kept stagger and clock mux cells kept"

# Buffer the ports
# Case analysis hides the test controls from buffer_ports, and the clocks get
# a strong buffer at the pin: clk feeds the delay line and the stagger muxes,
# ring_clk the slices' pins and the ring clock mux.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}
foreach port {clk ring_clk} {
  insert_buffer -buffer_cell sg13g2_buf_16 -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# Spread the logic over the strips
# The strips are mostly empty, so a low target density keeps each unit
# together near the pins and slice edges that it serves.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Repair setup ahead of the tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Save the placement
set out $::env(RESULTS_DIR)/place
file mkdir $out
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
