# Slice abstract for the top

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set out $::env(ABSTRACT_DIR)
set corner $::env(ABSTRACT_CORNER)
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Read the slice as placed, at one corner
# Each view is written in a session of its own, since a second corner loaded
# beside it would give the fast view the slow clock-to-output.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$bank_macro.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner_suffix.lib
read_liberty $srams/lib/${bank_macro}_$sram_suffix.lib
read_db $::env(SLICE_DB)

# Write the outline, pins and blockages once
file mkdir $out
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/crs_slice.lef
}

# Write this corner's view in functional mode
# Its clocks are ideal and its wires estimated, so the top reads estimates of
# the slice's port timing until the slice's own views are written.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -corner [lindex [sta::corners] 0] -cell_name crs_slice $out/crs_slice_$corner.lib
