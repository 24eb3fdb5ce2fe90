# Top picture

set platform $::env(PLATFORM_DIR)

# Read the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $::env(SLICE_LEF)
read_def $::env(IMAGE_DEF)

# Draw cells and macros, with the signal wires but not the supply grid
set hidden {}
foreach option {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2} {
  lappend hidden -display_option [list $option false]
}
if {[info exists ::env(IMAGE_NO_WIRES)]} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE_PNG)
