# Spare clusters planned again on a placement

# The placement is a copy of a level's database after its spares went in: the slice's placement or the top's
# scan stage. Its spares are taken out and flow/spares.tcl places them again with the level's own settings.
set level $::env(SPARE_LEVEL)
set out $::env(SPARE_OUT)
file mkdir $out
set flow [file join [file dirname [info script]] .. flow]
if {$level eq "crs_slice"} {
  set ::env(RESULTS_DIR) $out
  source $flow/slice/load.tcl
} else {
  source $flow/top/setup.tcl
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Take the spares out
set removed 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { odb::dbNet_destroy $net }
}
puts "spares: $removed spare cells taken out of $::env(SPARE_DB)"

# Place them again with the settings of the level's flow
if {$level eq "crs_slice"} {
  set spare_clock [[$block findBTerm clk] getNet]
  set spare_copies 2
  set spare_gate_radius 190
  set spare_register_radius 392
  set spare_row_reach 20
} else {
  set spare_clock [[[$block findInst u_stagger.u_top_mux.u_mux] findITerm X] getNet]
  set spare_copies 1
  set spare_gate_radius 187
  set spare_register_radius 396
  set spare_row_reach 100
}
set spare_out $out
source $flow/spares.tcl

# Legalize the clusters
detailed_placement
global_connect
check_placement
write_db $out/$level.odb
