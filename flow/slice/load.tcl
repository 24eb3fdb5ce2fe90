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

read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/${bank_master}_slow_1p08V_125C.lib
