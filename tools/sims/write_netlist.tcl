# Netlist of a layout database

set platform $::env(PLATFORM_DIR)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the technology, the cells and the banks
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $srams/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
foreach lef [split [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]] {
  read_lef $lef
}

# Read the database
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
puts "sims netlist: [$block getName], [llength [$block getInsts]] instances from $::env(LAYOUT_DB)"

# Write the logic netlist without supplies
write_verilog $::env(NETLIST)
puts "sims netlist: wrote $::env(NETLIST)"
