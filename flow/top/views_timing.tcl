# Top timed from the hand-off views

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set reports $::env(VIEW_REPORTS)
file mkdir $reports

# Read the technology, cells and blocks, the slices by their abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(VIEW_SLICE_LEF)

# Read the corner's libraries, the slices by their timing view
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set queue_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $platform/lib/${queue_macro}_$queue_suffix.lib
read_liberty $::env(VIEW_SLICE_LIB)
puts "views_timing: $mode $corner, slices from $::env(VIEW_SLICE_LIB)"

# Link the final netlist
read_verilog $::env(VIEW_NETLIST)
link_design crs_top

# Read the mode's constraints and the corner's wires
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Report the worst paths and the slack across the slice boundary
set prefix $reports/views_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $prefix.paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $prefix.paths
source [file join [file dirname [info script]] boundary_points.tcl]
write_boundary_points $prefix.points
puts [format "views_timing: %s %s: setup WNS %.3f, hold WNS %.3f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
