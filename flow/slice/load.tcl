# Slice libraries and technology

set platform $::env(PLATFORM_DIR)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set results $::env(RESULTS_DIR)

set_thread_count 4

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$bank_master.lef

# Read the corners that the stage names, the slow one alone by default
# The banks' fast view is characterized at -55 C, the cells' at -40 C; both are the kit's fast corner.
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_files $corner] cell_lib bank_lib
    read_liberty -corner $corner $cells/lib/$cell_lib.lib
    read_liberty -corner $corner $srams/lib/$bank_lib.lib
  }
} else {
  lassign [dict get $corner_files $corners] cell_lib bank_lib
  read_liberty $cells/lib/$cell_lib.lib
  read_liberty $srams/lib/$bank_lib.lib
}
