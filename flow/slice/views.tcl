# Slice views for the top

# Load the one corner of this view
# With several corners loaded, each view would take the slow corner's clock-to-output and hide hold at the top.
set corners $::env(VIEW_CORNER)
source [file dirname [info script]]/load.tcl
read_db $results/final/crs_slice.odb
set views $results/views

# Time the slice in the flow mode, with test_mode free, so the ring ports carry both clocks
# The constraints are read without their port drivers, which the model would count into every arc; the top
# gives the real drivers.
set constraints [open $::env(SDC_FILE)]
set text [join [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell}] \n]
close $constraints
set view_sdc $views/crs_slice_views_$corners.sdc
set copy [open $view_sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Read the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/crs_slice_$corners.spef
read_spef $views/crs_slice_$corners.spef

# Write the abstract once, with the slow view
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/crs_slice.lef
}
write_timing_model -cell_name crs_slice -library_name crs_slice_$corners $views/crs_slice_$corners.lib
puts "views: wrote crs_slice_$corners.lib"
