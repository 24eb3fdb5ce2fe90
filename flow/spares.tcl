# Spare cell clusters

# The caller sets spare_clock (the net that the spare flip-flops take before the tree is built),
# spare_copies (how many of each gate a cluster holds), spare_out (a folder for the plan),
# spare_gate_radius and spare_register_radius (the planning radii in um), spare_row_reach (how far from a
# cell an empty row point must still be covered) and, if it wants each row's east end covered too,
# spare_row_ends.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Name the ring node and how many of each gate the clusters around it hold
# A change at the node takes the nearest spares, so every cluster within the gate radius of the node holds
# this many of each gate, and the reach of each type is kept once one is used.
if {![info exists spare_ring_node]} {
  set spare_ring_node [dict get {crs_slice u_ring.u_node crs_top u_top_ring.u_node} [$block getName]]
}
if {![info exists spare_ring_count]} {
  set spare_ring_count 2
}

# List the cells and registers
set cells_file $spare_out/spare_cells.txt
set handle [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set register [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL" \
    || [$inst findITerm GATE_N] ne "NULL"}]
  set box [$inst getBBox]
  puts $handle [format "%.3f %.3f %d" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] $register]
}
close $handle

# Find the ring node's centre, the mean place of its registers
set node_xs {}
set node_ys {}
foreach inst [$block getInsts] {
  if {![string match $spare_ring_node.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  set box [$inst getBBox]
  lappend node_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  lappend node_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
if {![llength $node_xs]} {
  error "spares: the ring node $spare_ring_node has no registers"
}
set node_x [expr {[tcl::mathop::+ {*}$node_xs] / [llength $node_xs]}]
set node_y [expr {[tcl::mathop::+ {*}$node_ys] / [llength $node_ys]}]
puts [format "spares: ring node %s at %.1f %.1f" $spare_ring_node $node_x $node_y]

# Sample the rows
# Clock and hold buffers come later, so the row points near cells are targets as well as the cells. Sites
# lie on rows only, which the floorplan cuts back around each macro's halo and out of the
# channels, and 10 um in from the ends of a row.
set ::rows_by_y [dict create]
set candidates_file $spare_out/spare_candidates.txt
set candidates [open $candidates_file w]
set targets [open $cells_file a]
set step [expr {10 * $micron}]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    puts $targets [format "%.3f %.3f 2" [expr {double($x) / $micron}] $y]
    if {$x >= [$box xMin] + $step && $x <= [$box xMax] - $step} {
      puts $candidates [format "%.3f %.3f" [expr {double($x) / $micron}] $y]
    }
  }
  # With spare_row_ends set, the row's east end is a target too, which the steps fall short of by up to
  # one step
  if {[info exists spare_row_ends] && $spare_row_ends && ([$box xMax] - [$box xMin]) % $step} {
    puts $targets [format "%.3f %.3f 2" [expr {double([$box xMax]) / $micron}] $y]
  }
}
close $targets
close $candidates

# Plan the clusters
set plan [exec python3 [file join [file dirname [info script]] spare_sites.py] $cells_file $candidates_file \
  --gate-radius $spare_gate_radius --register-radius $spare_register_radius --row-reach $spare_row_reach \
  --node $node_x $node_y 2>@1]
set sites {}
foreach line [split $plan \n] {
  if {[lindex $line 0] in {full gate}} {
    lappend sites $line
  } else {
    puts $line
  }
}

# Name the gates of a cluster
set gate_kinds {
  inv sg13g2_inv_1 buf sg13g2_buf_1 dly sg13g2_dlygate4sd1_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  and sg13g2_and2_1 or sg13g2_or2_1 xor sg13g2_xor2_1 xnor sg13g2_xnor2_1 aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1 mux sg13g2_mux2_1
}
set flop_master sg13g2_sdfrbpq_1
set tie_fanout 8

proc spare_row_at {x_wanted y_wanted} {
  set best {}
  dict for {y segments} $::rows_by_y {
    foreach segment $segments {
      lassign $segment left right
      set distance [expr {abs($y - $y_wanted) + max(0, $left - $x_wanted, $x_wanted - $right)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $y $segment] }
    }
  }
  return [lrange $best 1 end]
}

# Build each cluster at its site
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width 480
set counts [dict create full 0 gate 0]
set spare_area 0.0
foreach site $sites {
  lassign $site kind x y near
  set prefix spare_[string index $kind 0][dict get $counts $kind]
  dict incr counts $kind
  set copies [expr {$near eq "node" ? max($spare_copies, $spare_ring_count) : $spare_copies}]

  # Create the cells
  set insts {}
  set loads {}
  foreach {role master} $gate_kinds {
    for {set index 0} {$index < $copies} {incr index} {
      set gate [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role$index]
      lappend insts $gate
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm any] }
      }
    }
  }

  # Add the flip-flops of a full cluster
  if {$kind eq "full"} {
    for {set index 0} {$index < 2 * $spare_copies} {incr index} {
      set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${prefix}_dff$index]
      lappend insts $flop
      [$flop findITerm CLK] connect $spare_clock
      lappend loads [list [$flop findITerm RESET_B] high]
      foreach pin {D SCD SCE} { lappend loads [list [$flop findITerm $pin] low] }
    }
  }

  # Tie the inputs, at most the fanout limit on each tie cell
  # Every cluster gets both polarities; inputs that take either fill the tie-high cells' free places first.
  set high [lmap load $loads { if {[lindex $load 1] ne "high"} continue; lindex $load 0 }]
  set low [lmap load $loads { if {[lindex $load 1] ne "low"} continue; lindex $load 0 }]
  set either [lmap load $loads { if {[lindex $load 1] ne "any"} continue; lindex $load 0 }]
  set high_ties [expr {max(1, ($spare_copies * 2 + $tie_fanout - 1) / $tie_fanout)}]
  set room [expr {$high_ties * $tie_fanout - [llength $high]}]
  set high [concat $high [lrange $either 0 [expr {$room - 1}]]]
  set low [concat $low [lrange $either $room end]]
  foreach {polarity pins cell pin} [list hi $high sg13g2_tiehi L_HI lo $low sg13g2_tielo L_LO] {
    for {set start 0} {$start < [llength $pins]} {incr start $tie_fanout} {
      set index [expr {$start / $tie_fanout}]
      set tie [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_tie$polarity$index]
      set net [odb::dbNet_create $block ${prefix}_$polarity$index]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $start [expr {$start + $tie_fanout - 1}]] { $iterm connect $net }
      lappend insts $tie
    }
  }

  # Pack the gates around the site, then the flip-flops and ties in the rows above and below
  # Each gate type is then within 10 um of the site, which the planning radius allows for.
  set gates [lmap inst $insts { if {[string match *_dff* [$inst getName]] || [string match *_tie* [$inst getName]]} continue; set inst }]
  set others [lmap inst $insts { if {$inst in $gates} continue; set inst }]
  set width 0
  foreach inst $gates { incr width [[$inst getMaster] getWidth] }
  set rows [expr {max(1, int(round(sqrt(double($width) / $row_height / 2))))}]
  set row_width [expr {$width / $rows + 4 * $site_width}]
  set row_count 0
  foreach group [list $gates $others] {
    set used $row_width
    foreach inst $group {
      set cell_width [[$inst getMaster] getWidth]
      if {$used + $cell_width > $row_width} {
        set offset [expr {($row_count % 2 ? 1 : -1) * (($row_count + 1) / 2)}]
        set wanted [expr {int($y * $micron) - $row_height / 2 + $offset * $row_height}]
        lassign [spare_row_at [expr {int($x * $micron)}] $wanted] row_y segment
        lassign $segment row_left row_right orient
        set start [expr {int($x * $micron) - $row_width / 2}]
        set start [expr {max($row_left, min($start, $row_right - $row_width))}]
        set start [expr {$row_left + (($start - $row_left) / $site_width) * $site_width}]
        set used 0
        incr row_count
      }
      $inst setOrient $orient
      $inst setLocation [expr {$start + $used}] $row_y
      $inst setPlacementStatus PLACED
      incr used $cell_width
      set spare_area [expr {$spare_area + double($cell_width) * $row_height / $micron / $micron}]
    }
  }
}
puts [format "spares: %d full and %d gate clusters, %.0f um2" [dict get $counts full] [dict get $counts gate] $spare_area]

# Keep the gates and ties as they are
# The flip-flops stay free, since the tree builder stops on a dont_touch sink.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_dff* $name]} continue
  set_dont_touch [get_cells $name]
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}
