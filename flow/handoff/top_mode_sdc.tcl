# Top constraints of one mode on sign-off wires

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set slice_views $::env(HANDOFF_SLICE_VIEWS)

# Read the technology, cells and blocks
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $slice_views/crs_slice.lef

# Load every corner on its own extraction and slice models, so that the port budgets count from a register near
# the mean arrival at each of them
set corner_suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corner_suffixes]
dict for {corner suffixes} $corner_suffixes {
  lassign $suffixes cell_suffix queue_suffix
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix.lib
  read_liberty -corner $corner $platform/lib/${queue_macro}_$queue_suffix.lib
  read_liberty -corner $corner $slice_views/crs_slice_$corner.lib
}
read_db $::env(HANDOFF_DB)
foreach corner [dict keys $corner_suffixes] {
  read_spef -corner $corner $views/crs_top_$corner.spef
}

# Read the mode's constraints behind the built trees
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them as plain SDC
# The drivers are written with the slow library's name, which a session at another corner lacks, so the name is
# dropped and each reader finds the cell in its own library.
set sdc $views/crs_top_$mode.sdc
write_sdc -digits 4 $sdc.raw
set raw [open $sdc.raw]
set text [regsub -all -line {^(set_driving_cell) -library \S+ } [read $raw] {\1 }]
close $raw
set written [open $sdc w]
puts -nonewline $written $text
close $written
file delete $sdc.raw
puts "top mode sdc: wrote $sdc"
