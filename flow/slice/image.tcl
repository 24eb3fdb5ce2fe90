# Picture of the slice

set platform $::env(PLATFORM_DIR)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stage $::env(IMAGE_STAGE)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(RESULTS_DIR)/$stage/crs_slice.def

# Hide the supply grid, so the cells and banks show
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/$stage/crs_slice.png
