# Picture of the placed slice

set platform $::env(PLATFORM_DIR)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(RESULTS_DIR)/place/crs_slice.def

save_image -width 800 $::env(RESULTS_DIR)/place/crs_slice.png
