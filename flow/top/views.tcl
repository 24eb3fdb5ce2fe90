# Top views for chip integration

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)/crs_top
file mkdir $views

# Read the technology, cells and blocks
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)

# Read this corner alone
# With several corners loaded, each view would take the slow corner's clock-to-output and hide hold at the chip.
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set queue_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $platform/lib/${queue_macro}_$queue_suffix.lib
read_liberty [string map [list _slow.lib _$corner.lib] $::env(SLICE_LIB)]
read_db $::env(STAGE_DB)

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/crs_top_$corner.spef
read_spef $views/crs_top_$corner.spef

# Time the top in functional mode behind its trees
# The constraints are read without their port drivers, which the model would count into every arc; the chip
# gives the real drivers. The mode is set here, so that a mode left in the environment cannot change the model.
set constraints [open $::env(TOP_SDC)]
set text [join [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell}] \n]
close $constraints
set view_sdc $views/crs_top_views_$corner.sdc
set copy [open $view_sdc w]
puts $copy $text
close $copy
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Read the wires again, since the constraints' loads came after them
read_spef $views/crs_top_$corner.spef

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/crs_top.lef
}
write_timing_model -cell_name crs_top -library_name crs_top_$corner $views/crs_top_$corner.lib
puts "views: wrote crs_top_$corner.lib"
