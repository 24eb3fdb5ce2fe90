# Slice views on the sign-off extraction

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set spef $views/crs_slice_$corner.spef
foreach input [list $::env(HANDOFF_DB) $::env(HANDOFF_SDC) $spef] {
  if {![file exists $input]} {
    error "slice views: $input is missing"
  }
}

# Read the technology, cells and banks
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$bank_master.lef

# Read this corner alone
# With several corners loaded, each view would take the slow corner's clock-to-output and hide hold at the top.
# The banks' fast view is characterized at -55 C, the cells' at -40 C; both are the kit's fast corner.
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set bank_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cells/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $srams/lib/${bank_master}_$bank_suffix.lib
read_db $::env(HANDOFF_DB)

# Time the slice in the flow mode, with test_mode free, so the ring ports carry both clocks
# The port drivers are left out, since the model would count them into every arc; the top gives the real drivers.
unset -nocomplain ::SIGNOFF_MODE ::env(SIGNOFF_MODE)
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename set_driving_cell_as_written set_driving_cell
set_propagated_clock [all_clocks]

# Read sign-off's extraction of this corner
read_spef $spef

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/crs_slice.lef
}
write_timing_model -cell_name crs_slice -library_name crs_slice_$corner $views/crs_slice_$corner.lib
puts "slice views: wrote crs_slice_$corner.lib on $spef"
