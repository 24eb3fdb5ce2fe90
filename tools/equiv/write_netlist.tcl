# Placed slice netlist
#
# laypnr tools/equiv/write_netlist.tcl, with PLATFORM_DIR, PLACED_DB and NETLIST set
# Writes the logic netlist of the placed database, without supplies.

set platform $::env(PLATFORM_DIR)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the technology, the cells and the placed database
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_db $::env(PLACED_DB)

# Write the netlist
set block [ord::get_db_block]
puts "equiv netlist: [llength [$block getInsts]] instances from $::env(PLACED_DB)"
write_verilog $::env(NETLIST)
puts "equiv netlist: wrote $::env(NETLIST)"
