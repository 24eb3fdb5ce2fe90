# Stagger group exceptions in shift

# Find the slices in index order
set slices_by_name {}
foreach cell [get_cells -filter "ref_name == crs_slice" *] {
  dict set slices_by_name [get_full_name $cell] $cell
}
set slices [lmap name [lsort -dictionary [dict keys $slices_by_name]] { dict get $slices_by_name $name }]
if {[llength $slices] != 4} {
  error "crs_top_stagger.sdc: found [llength $slices] slices, not 4"
}
lassign $slices slice_0 slice_1 slice_2 slice_3

# Collect the top group's flip-flops and their functional data pins
set top_registers [get_cells -filter "ref_name != crs_slice" [all_registers -edge_triggered -cells]]
set top_data [get_pins -of_objects $top_registers -filter "lib_pin_name == D"]

# Collect each slice's functional inputs
# Clocks, test controls and the scan segment inputs are left out: scan paths
# pass the lockup latches and stay timed.
proc functional_inputs {slice} {
  get_pins -of_objects $slice -filter "direction == input && lib_pin_name !~ scan_* && lib_pin_name != test_mode && lib_pin_name !~ slice_index* && lib_pin_name != clk && lib_pin_name != ring_clk"
}

# The arrival order is slice 0, slice 1, top, slice 2, slice 3, one step apart.
# In shift the scan flip-flops take SCD, yet the kit checks setup and hold on D
# with no scan-enable condition, so the paths below are never captured. Each is
# one pair of groups, cut at the functional pins only. The top flow's scan
# enable check proves the premise on the routed layout: every top scan
# flip-flop's enable and every slice's scan_en pin follows the scan_en port
# through buffers alone, or through the late slices' latch.

# The top clocks two steps after slice 0, so slice 0 into the top fails hold by the skew.
set_false_path -from $slice_0 -to $top_data
# Slice 0 clocks two steps before the top, so the top into slice 0 loses two steps of setup.
set_false_path -from $top_registers -to [functional_inputs $slice_0]
# The top clocks one step after slice 1, so slice 1 into the top fails hold by the skew.
set_false_path -from $slice_1 -to $top_data
# Slice 1 clocks one step before the top, so the top into slice 1 loses a step of setup.
set_false_path -from $top_registers -to [functional_inputs $slice_1]
# Slice 2 clocks one step after the top, so slice 2 into the top loses a step of setup.
set_false_path -from $slice_2 -to $top_data
# Slice 2 clocks one step after the top, so the top into slice 2 fails hold by the skew.
set_false_path -from $top_registers -to [functional_inputs $slice_2]
# Slice 3 clocks two steps after the top, so slice 3 into the top loses two steps of setup.
set_false_path -from $slice_3 -to $top_data
# Slice 3 clocks two steps after the top, so the top into slice 3 fails hold by the skew.
set_false_path -from $top_registers -to [functional_inputs $slice_3]
# The ring hop from slice 0 to slice 1 crosses one step and fails hold by it.
set_false_path -from $slice_0 -to [get_pins -of_objects $slice_1 -filter "lib_pin_name =~ ring_in_*"]
# The ring hop from slice 1 to slice 2 crosses two steps and fails hold by them.
set_false_path -from $slice_1 -to [get_pins -of_objects $slice_2 -filter "lib_pin_name =~ ring_in_*"]
# The ring hop from slice 2 to slice 3 crosses one step and fails hold by it.
set_false_path -from $slice_2 -to [get_pins -of_objects $slice_3 -filter "lib_pin_name =~ ring_in_*"]
