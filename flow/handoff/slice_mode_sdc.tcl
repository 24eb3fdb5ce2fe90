# Slice constraints of one mode on sign-off wires

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)

# Read the technology, cells and banks
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$bank_master.lef

# Load every corner on its own extraction, so that the port budgets count from a register near the mean arrival
# at each of them
set corner_suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corner_suffixes]
dict for {corner suffixes} $corner_suffixes {
  lassign $suffixes cell_suffix bank_suffix
  read_liberty -corner $corner $cells/lib/sg13g2_stdcell_$cell_suffix.lib
  read_liberty -corner $corner $srams/lib/${bank_master}_$bank_suffix.lib
}
read_db $::env(HANDOFF_DB)
foreach corner [dict keys $corner_suffixes] {
  read_spef -corner $corner $views/crs_slice_$corner.spef
}

# Read the mode's constraints behind the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them as plain SDC
# The drivers are written with the slow library's name, which a session at another corner lacks, so the name is
# dropped and each reader finds the cell in its own library.
set sdc $views/crs_slice_$mode.sdc
write_sdc -digits 4 $sdc.raw
set raw [open $sdc.raw]
set text [regsub -all -line {^(set_driving_cell) -library \S+ } [read $raw] {\1 }]
close $raw
set written [open $sdc w]
puts -nonewline $written $text
close $written
file delete $sdc.raw
puts "slice mode sdc: wrote $sdc"
