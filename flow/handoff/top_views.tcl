# Top views on the sign-off extraction

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set slice_views $::env(HANDOFF_SLICE_VIEWS)
set spef $views/crs_top_$corner.spef
set slice_lib $slice_views/crs_slice_$corner.lib
foreach input [list $::env(HANDOFF_DB) $::env(HANDOFF_SDC) $spef $slice_views/crs_slice.lef $slice_lib] {
  if {![file exists $input]} {
    error "top views: $input is missing"
  }
}

# Read the technology, cells and blocks
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $slice_views/crs_slice.lef

# Read this corner alone, the slices by their models on the same corner's extraction
# With several corners loaded, each view would take the slow corner's clock-to-output and hide hold at the chip.
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set queue_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $platform/lib/${queue_macro}_$queue_suffix.lib
read_liberty $slice_lib
read_db $::env(HANDOFF_DB)

# Time the top in this mode behind its trees
# The port drivers are left out, since the model would count them into every arc; the chip gives the real drivers.
# The mode is set here, so that a mode left in the environment cannot change the model.
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename set_driving_cell_as_written set_driving_cell
set_propagated_clock [all_clocks]

# Read sign-off's extraction of this corner
read_spef $spef

# Write the abstract once, with the first view
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/crs_top.lef
}
write_timing_model -cell_name crs_top -library_name crs_top_${mode}_$corner $views/crs_top_${mode}_$corner.lib
puts "top views: wrote crs_top_${mode}_$corner.lib on $spef, slices from $slice_lib"
