# Netlist and parasitics of one level

set platform $::env(PLATFORM_DIR)
set level $::env(FLAT_LEVEL)
set out $::env(FLAT_OUT)
file mkdir $out

# Read the technology, cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
# Read one library, which sets the units that the SPEF is written in
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

read_db $::env(FLAT_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl

# Extract a routed database, else estimate from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out/$level.spef
  set kind extracted
} else {
  estimate_parasitics -placement -spef_file $out/$level.spef
  set kind estimated
}

# Write the netlist that the parasitics belong to
write_verilog $out/$level.v
set note [open $out/$level.parasitics w]
puts $note "$kind $::env(FLAT_DB)"
close $note
puts "flat_parasitics: $level: $kind parasitics and netlist from $::env(FLAT_DB)"
