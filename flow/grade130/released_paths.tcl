# Setup paths of the released top at the slow corner, on sign-off's extraction

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
foreach input [list $::env(STAGE_DB) $::env(PATHS_SPEF) $::env(SLICE_LIB)] {
  if {![file exists $input]} {
    error "released paths: $input is missing"
  }
}

# Read the layout at the slow corner alone, as sign-off does
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${queue_macro}_slow_1p08V_125C.lib
read_liberty $::env(SLICE_LIB)
read_db $::env(STAGE_DB)

# Time functional mode on the wires, read again after the constraints as sign-off does
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(TOP_SDC)
read_spef $::env(PATHS_SPEF)

# Report the worst path to each named endpoint
set out [open $::env(PATHS_OUT) w]
foreach endpoint $::env(PATHS_TO) {
  set pins [get_pins -quiet $endpoint]
  if {![llength $pins]} {
    error "released paths: no pin matches $endpoint"
  }
  with_output_to_variable text {
    report_checks -path_delay max -to $pins -format full_clock_expanded -fields {input_pins fanout capacitance} -digits 3
  }
  puts $out $text
  puts "released paths: $endpoint reported"
}
close $out
