# Top libraries and design

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist

# Read the technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)

# Read the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${queue_macro}_slow_1p08V_125C.lib
if {[file exists $::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
}
