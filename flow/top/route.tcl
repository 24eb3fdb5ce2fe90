# Top routing

source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Put an antenna diode beside each slice input and each gate that a slice drives
# The slice's abstract carries no antenna areas, so the checker cannot see a
# long top wire that ends on a slice's gate, nor the slice's own wire that
# ends on a top gate.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  upvar block block diode_master diode_master diodes diodes
  set diode [odb::dbInst_create $block $diode_master antenna_slice_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
proc add_slice_diodes {} {
  upvar block block micron micron
  set added 0
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "crs_slice"} continue
    set box [$slice getBBox]
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        # Stand the diode just outside the slice's edge, at the pin
        lassign [$iterm getAvgXY] ok x y
        set x [expr {min(max($x, [$box xMin] - 20 * $micron), [$box xMax] + 20 * $micron)}]
        if {$y >= [$box yMax] - $micron} {
          set y [expr {[$box yMax] + 5 * $micron}]
        } elseif {$y <= [$box yMin] + $micron} {
          set y [expr {[$box yMin] - 8 * $micron}]
        } elseif {$x <= [$box xMin] + $micron} {
          set x [expr {[$box xMin] - 16 * $micron}]
        } else {
          set x [expr {[$box xMax] + 16 * $micron}]
        }
        uplevel 1 [list add_diode $net $x $y]
        incr added
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          lassign [[$load getInst] getLocation] x y
          uplevel 1 [list add_diode $net $x $y]
          incr added
        }
      }
    }
  }
  return $added
}
add_slice_diodes
puts "route: $diodes antenna diodes at the slices"
global_connect
detailed_placement
check_placement -verbose

# Give the slices' inputs a gate area
# The slice's view gives most inputs no gate area, so the checker passed a long Metal4 wire into a slice
# (ratio 284 and 297 at sign-off, against 200). Each such input gets a small gate area in this session,
# before global routing, so that every antenna repair sees these nets.
set slice_gate_area 0.02
foreach master [list [$db findMaster crs_slice]] {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm hasDefaultAntennaModel] && [lindex [lindex [[$mterm getDefaultAntennaModel] getGateArea] 0] 0] ne ""} continue
    $mterm createDefaultAntennaModel
    [$mterm getDefaultAntennaModel] addGateAreaEntry $slice_gate_area
  }
}

# Take out the diodes that landed far from the slice input they guard
# Beside a slice's west or east edge the rows end, and such a diode was placed hundreds of microns away,
# where it joined the wire only through Metal5: the router's checker counted it, sign-off did not.
set far_diodes 0
foreach diode [$block getInsts] {
  if {![string match antenna_slice_* [$diode getName]]} continue
  set net [[$diode findITerm A] getNet]
  set pins [lmap iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $pins]} continue
  lassign [$diode getLocation] x y
  set nearest [tcl::mathfunc::min {*}[lmap pin $pins {
    lassign [$pin getAvgXY] ok px py
    expr {abs($px - $x) + abs($py - $y)}
  }]]
  if {$nearest > 40 * $micron} {
    odb::dbInst_destroy $diode
    incr far_diodes
  }
}
puts "route: $far_diodes diodes far from their slice input taken out"

# Keep Metal4 out of the strips beside the outer slices
# The top ring's wires into slice 0's west pins ran down the strip on Metal4, which reaches the slice's
# gates inside only at Metal5, and sign-off read ratios of 297 and 339 on them. On Metal2 the run joins
# its driver from the first metal on, so the driver's own diffusion protects it.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set die [$block getDieArea]
set outer_slices [lsort -integer -index 1 [lmap slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "crs_slice"} continue
  list $slice [[$slice getBBox] xMin]
}]]
set west [[lindex $outer_slices 0 0] getBBox]
set east [[lindex $outer_slices end 0] getBBox]
odb::dbObstruction_create $block $metal4 [$die xMin] [$west yMin] [$west xMin] [$west yMax]
odb::dbObstruction_create $block $metal4 [$east xMax] [$east yMin] [$die xMax] [$east yMax]

# Route globally with room left on the crowded lower layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $::env(RESULTS_DIR)/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route

# Repair setup on the global routes, then route again
# Hold waits for the extracted wires, where fewer hold cells meet it than the
# global routes ask for.
repair_timing -setup -setup_margin 0.3 -skip_pin_swap
detailed_placement
global_route -congestion_report_file $::env(RESULTS_DIR)/route/congestion.rpt
estimate_parasitics -global_routing
report_scenes repaired

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose

# Route in detail
set out $::env(RESULTS_DIR)/route
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Count the port budgets from the routed trees
# The registers nearest the mean were named on the placement's estimates, and one of them landed 0.3 ns
# from the routed mean, which hold repair then paid for at every replica output.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
time_ports_against_trees

# Repair setup and hold on extracted wires, routing each round again
# The router's own repair on extracted wires stands in a hook, so this script keeps to OpenROAD's commands.
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
  source $::env(ROUTED_REPAIR_HOOK)
}

# Repair antennas at the slices' inputs on the detailed routes
set violations [check_antennas -report_file $out/antenna_slices.rpt]
puts "route: $violations antenna violations after the routed repair"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
}
report_scenes routed
check_antennas -report_file $out/antenna.rpt

# Save the routed layout
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
