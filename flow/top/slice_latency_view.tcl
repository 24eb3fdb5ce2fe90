# Slice clock latency on sign-off wires

# Load the one corner
set corners $::env(VIEW_CORNER)
source flow/slice/load.tcl
foreach input [list $::env(SLICE_DB) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
  if {![file exists $input]} {
    error "slice latency view: $input is missing"
  }
}
read_db $::env(SLICE_DB)

# Time the slice without derates
# The view's earliest and latest clock paths then give the spread inside the slice; the stagger check
# puts the derate on the paths that two groups do not share.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Read sign-off's extracted wires
read_spef $::env(VIEW_SPEF)

# Write the view
write_timing_model -cell_name crs_slice -library_name crs_slice_${corners}_latency $::env(VIEW_OUT)
puts "slice latency view: wrote $::env(VIEW_OUT) from [file tail $::env(VIEW_SPEF)]"
