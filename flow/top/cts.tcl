# Top clock trees

source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]

# Give each slice's clock pin a driver of its own
# A slice's clock net has a single sink and would be left without a tree, so
# a buffer stands just north of each pin.
foreach slice [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "crs_slice"} continue
  $inst getName
}]] {
  lassign [[[$block findInst $slice] findITerm clk] getAvgXY] ok x y
  set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 10.0}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $slice/clk] -location $location \
    -buffer_name ${slice}_clock_pin -net_name ${slice}_clock_pin
}

# Keep the clock port's net as it is
# It feeds only the delay line and the stagger muxes through the port buffer,
# so no group carries a common delay ahead of the stagger.
foreach inst [$block getInsts] {
  if {[string match clk_port* [$inst getName]]} {
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
}

# Build the ring clock's tree to the slices in functional mode
# In the test modes ring_clk is held low and every ring flip-flop runs on its
# group's core clock.
set_mode func
foreach inst [$block getInsts] {
  if {[string match ring_clk_port* [$inst getName]]} {
    set ring_root [[[$inst findITerm X] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $ring_root -max_skew 0.1

# Build the core clock's trees in capture mode
# There every stagger mux takes the plain clock and the ring clock mux the
# top's clock, so one build balances the top's registers, the queue, the
# latches, the ring flip-flops and the slices' clock pins. The delay lines
# and muxes are kept as instantiated, so in shift each group's tree starts one
# step after the previous one.
set_mode capture
clock_tree_synthesis -max_skew 0.1
set_mode func
set_propagated_clock [all_clocks]

# Delay each slice's clock to the south strip's arrival
# The tree takes a slice's clock pin for a sink and misses most of the slice's
# inner latency: on the routed layout at the fast corner, slices 1 and 2 (next
# to the root) landed 0.24 to 0.27 ns and slices 0 and 3 0.03 to 0.07 ns ahead
# of the output-align flip-flops that take their outputs, and twice that at
# the slow corner. A delay cell on each slice's leaf net, kept as placed,
# closes the gap at both corners, so the replica path needs few hold cells.
set slice_clock_delays {u_slice0 sg13g2_dlygate4sd1_1 u_slice1 sg13g2_dlygate4sd3_1
  u_slice2 sg13g2_dlygate4sd3_1 u_slice3 sg13g2_dlygate4sd1_1}
foreach {slice cell} $slice_clock_delays {
  lassign [[[$block findInst $slice] findITerm clk] getAvgXY] ok x y
  set location [list [expr {[ord::dbu_to_microns $x] + 6.0}] [expr {[ord::dbu_to_microns $y] + 10.0}]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/clk] -location $location \
    -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
  set_dont_touch [get_cells ${slice}_clock_delay*]
}

# Time the ports against the trees
time_ports_against_trees
estimate_parasitics -placement
report_scenes cts

# Repair slew, load and fanout behind the trees
# The scenes of all modes are in view, so nets held still by case analysis
# in one mode are repaired for the modes in which they switch.
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold, with both corners in every mode
# Hold is repaired here without margin; the margin is kept for the repair on
# extracted wires after routing.
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.0
detailed_placement
estimate_parasitics -placement
report_scenes repaired
check_placement -verbose

# Save the trees
set out $::env(RESULTS_DIR)/cts
file mkdir $out
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
