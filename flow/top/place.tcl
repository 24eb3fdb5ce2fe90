# Top placement

source [file join [file dirname [info script]] setup.tcl]

# Read the previous stage
read_db $::env(RESULTS_DIR)/floorplan/crs_top.odb
read_sdc $::env(TOP_SDC)
set_max_transition 0.5 [current_design]
source $platform/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

# Keep the stagger delay lines and clock muxes as instantiated
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match u_stagger.* [$inst getName]] || [string match u_ring_clock_mux.* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "place: $kept stagger and clock mux cells kept"

# Buffer the ports
# Case analysis hides the test controls from buffer_ports, and the clocks get
# a strong buffer at the pin: clk feeds the delay line and the stagger muxes,
# ring_clk the slices' pins and the ring clock mux.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}
foreach port {clk ring_clk} {
  insert_buffer -buffer_cell sg13g2_buf_16 -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# Place the port registers at their pins and the far registers above their slices
# Each register stands over the pin that it takes or drives, in rows that leave a row free between
# them for its mux and hold cells. They are fixed while the logic is spread, so that the logic
# follows them, and set free again before legalisation. The far registers then carry the long wires
# on their inputs, which repair repeats before any hold repair, and their hold cells stand at the
# slice pins.
set row_height 3.78
set site_width 0.48
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
proc snap_to_row {y} {
  expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}
}
proc place_at_pins {placements rows first_y step} {
  # Split into clusters of nearby pins, then fill each cluster's rows
  set sorted [lsort -real -index 1 $placements]
  set clusters {}
  set cluster {}
  set last_x {}
  foreach placement $sorted {
    set x [lindex $placement 1]
    if {$last_x ne "" && $x - $last_x > 50.0} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $placement
    set last_x $x
  }
  if {[llength $cluster]} { lappend clusters $cluster }
  set placed 0
  foreach cluster $clusters {
    for {set row 0} {$row < $rows} {incr row} {
      set members {}
      for {set index $row} {$index < [llength $cluster]} {incr index $rows} {
        lappend members [lindex $cluster $index]
      }
      if {![llength $members]} continue
      set width [tcl::mathop::+ {*}[lmap member $members {
        expr {[ord::dbu_to_microns [[[lindex $member 0] getMaster] getWidth]] + 2 * $::site_width}
      }]]
      set centre [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
      set x [expr {$centre - $width / 2.0}]
      set y [snap_to_row [expr {$first_y + $step * 2 * $row * $::row_height}]]
      foreach member $members {
        set inst [lindex $member 0]
        set x [expr {round($x / $::site_width) * $::site_width}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 2 * $::site_width}]
        incr placed
      }
    }
  }
  return $placed
}

# Find the registers
set port_names {
  u_load_path.port_valid load_valid u_load_path.port_addr load_addr u_load_path.port_data load_data
  u_epoch_pipe.input_strobe epoch_strobe u_epoch_pipe.input_tag epoch_tag
}
set port_placements {}
set far_placements {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$\[]+)(\[[0-9]+\])?\$} $name -> base bit] && [dict exists $port_names $base]} {
    set bterm [$block findBTerm [dict get $port_names $base]$bit]
    if {$bterm eq "NULL"} { error "place: no port for $name" }
    lappend port_placements [list $inst [ord::dbu_to_microns [[$bterm getBBox] xCenter]]]
  }
  if {[string match u_dispatcher.far_* $name] || [string match u_load_path.far_* $name]} {
    set slice_pin {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "crs_slice"} { set slice_pin $load }
    }
    if {$slice_pin eq ""} { error "place: $name drives no slice" }
    lassign [$slice_pin getAvgXY] ok x y
    dict lappend far_placements [[$slice_pin getInst] getName] [list $inst [ord::dbu_to_microns $x]]
  }
}
if {[llength $port_placements] != 56} {
  error "place: found [llength $port_placements] port registers, not 56"
}

# Place the port registers below the north pins
set core_top [ord::dbu_to_microns [$core yMax]]
set placed [place_at_pins $port_placements 3 [expr {$core_top - 3 * $row_height}] -1]
puts "place: $placed port registers at their pins"

# Place each slice's far registers above its pins
dict for {slice placements} $far_placements {
  set slice_top [ord::dbu_to_microns [[[$block findInst $slice] getBBox] yMax]]
  set placed [place_at_pins $placements 4 [expr {$slice_top + 2 * $row_height}] 1]
  puts "place: $placed far registers above $slice"
}

# Spread the logic over the strips
# The strips are mostly empty, so a low target density keeps each unit
# together near the pins and slice edges that it serves.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1

# Set the pinned registers free for legalisation
foreach placement [concat $port_placements {*}[dict values $far_placements]] {
  [lindex $placement 0] setPlacementStatus PLACED
}

# Repair slew, load and fanout, and repeat the long wires
# The far registers' inputs cross up to 3.5 mm from the dispatcher and the load path. Left to setup
# repair, each took a string of the smallest buffers at 0.9 ns a stage.
estimate_parasitics -placement
repair_design -max_wire_length 500
detailed_placement
improve_placement

# Repair setup ahead of the tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Save the placement
set out $::env(RESULTS_DIR)/place
file mkdir $out
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
