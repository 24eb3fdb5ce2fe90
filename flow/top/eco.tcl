# Top ECO on the routed layout

source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]
set out $::env(RESULTS_DIR)/eco
file mkdir $out

# Read the routed wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
time_ports_against_trees
report_scenes routed

# Note each cell's place and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Open the routes for repair
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Take out the hold cells that the routed replica outputs do not need
# Hold repair on the routes padded each replica output for a reference register that moved again when
# the routes were extracted: on the routed layout every replica output kept over 0.15 ns of hold slack,
# with one or two delay cells each. A cell goes where every scene's slack, less its delay there, keeps
# the margin, one cell a port; the hold repair below would restore any that fell short.
proc output_hold_path {port scene} {
  with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay min -scenes $scene \
    -format full -digits 4]
  if {![regexp {(-?[0-9][0-9.]*)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return {}
  }
  set cells {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(hold[0-9]+)/X \(} $line -> delay cell]} {
      dict set cells $cell $delay
    }
  }
  list $slack $cells
}
set hold_margin 0.08
set unneeded_cells {}
set unneeded_nets {}
foreach port [lsort [lmap object [get_ports {replica_data[*] replica_valid[*]}] { get_full_name $object }]] {
  set views {}
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set view [output_hold_path $port $scene]
    if {[llength $view]} { lappend views $view }
  }
  if {![llength $views]} continue
  set candidates [dict keys [lindex $views 0 1]]
  foreach cell [lrange $candidates 0 0] {
    set fits 1
    foreach view $views {
      lassign $view slack cells
      set taken [expr {[dict exists $cells $cell] ? [dict get $cells $cell] : 0.0}]
      foreach other $unneeded_cells { if {[dict exists $cells $other]} { set taken [expr {$taken + [dict get $cells $other]}] } }
      if {$slack - $taken < $hold_margin} { set fits 0; break }
    }
    if {$fits} {
      lappend unneeded_cells $cell
      foreach iterm [[$block findInst $cell] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend unneeded_nets [$net getName] }
      }
    }
  }
}
puts "eco: [llength $unneeded_cells] hold cells on replica outputs not needed"
if {[llength $unneeded_cells]} {
  remove_buffers {*}$unneeded_cells
}

# Mend capacitance and slew with room for the sign-off's extraction
# Sign-off reads the slow corner's capacitance 12% above this extraction, and the last setup repair on
# the routes runs after the design repair: one inverter read 307 fF at sign-off against 300.
repair_design -cap_margin 25 -slew_margin 20

# Mend the last hold misses, at every corner
# The typical corner had no scene in the routing stage's repair, and shift hold at the inputs was
# worst there.
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
repair_timing -setup -setup_margin 0.02 -skip_pin_swap

# Legalise the new and changed cells with every other cell locked
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 3] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set status $name PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
global_connect
check_placement -verbose

# Route again every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  puts "eco: [expr {[dict exists $before $name] ? {changed} : {new}}] $name [lindex $now 3] at [lrange $now 0 1]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique [concat $touched $unneeded_nets]]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Repair antennas on the new routes
set violations [check_antennas -report_file $out/antenna.rpt]
puts "eco: $violations antenna violations"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  check_antennas -report_file $out/antenna.rpt
}

# Report timing and limits on the new wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
report_scenes eco
report_check_types -max_capacitance -max_slew -violators > $out/limits.rpt

# Save the mended layout
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
