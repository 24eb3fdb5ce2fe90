# Top hold cells taken out on sign-off timing

source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]
set out $::env(RECOVER_OUT)
file mkdir $out
set margin [expr {[info exists ::env(RECOVER_MARGIN)] ? $::env(RECOVER_MARGIN) : 0.06}]

# Read each mode and corner's hold slack and delay at every hold cell
# The tables come from sessions of one mode and corner on sign-off's extracted wires, with the port
# budgets counted from the mean arrival as sign-off counts them. The routing stages time every mode and
# corner in one session, where the delay line's clocks mix corners and the port budgets count from a
# register of the flow's own choosing, and they padded paths that sign-off passes with room to spare.
set tables [lsort [glob -nocomplain $::env(TABLE_DIR)/slack_*.txt]]
if {[llength $tables] != 9} {
  error "hold recovery: [llength $tables] slack tables in $::env(TABLE_DIR), not 9"
}
set budget {}
set short {}
set ::hold_delays {}
foreach path $tables {
  set stream [open $path]
  set rows 0
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 4} {
      error "hold recovery: unparsed line in $path: $line"
    }
    lassign $line name master slack cell_delay
    incr rows
    if {$name in {endpoint port}} {
      set pin $master
      if {![dict exists $short $pin] || $slack < [lindex [dict get $short $pin] 0]} {
        dict set short $pin [list $slack $cell_delay $name]
      } elseif {[string is double -strict $cell_delay] && $cell_delay < [lindex [dict get $short $pin] 1]} {
        dict set short $pin [list [lindex [dict get $short $pin] 0] $cell_delay $name]
      }
      continue
    }
    if {![string is double -strict $cell_delay]} {
      error "hold recovery: no delay for $name in $path"
    }
    if {![dict exists $::hold_delays $name] || $cell_delay > [dict get $::hold_delays $name]} {
      dict set ::hold_delays $name $cell_delay
    }
    if {![string is double -strict $slack] || $slack > 1e6} continue
    set left [expr {$slack - $cell_delay}]
    if {![dict exists $budget $name] || $left < [dict get $budget $name]} {
      dict set budget $name $left
    }
  }
  close $stream
  if {$rows == 0} {
    error "hold recovery: $path is empty"
  }
}
puts "hold recovery: [dict size $::hold_delays] hold cells in [llength $tables] tables, margin $margin ns"

# Find the hold cells on the same paths as a cell, ahead of it and behind it
proc path_cells {inst forward} {
  set found {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  set visits 0
  while {[llength $queue] && $visits < 400} {
    set queue [lassign $queue current]
    incr visits
    foreach iterm [$current getITerms] {
      if {$forward != [$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {$forward != [$other isInputSignal]} continue
        set next [$other getInst]
        set master [$next getMaster]
        if {[dict exists $seen [$next getName]] || [$master isBlock] || [$master isSequential]} continue
        dict set seen [$next getName] 1
        if {[dict exists $::hold_delays [$next getName]]} {
          lappend found [$next getName]
        }
        lappend queue $next
      }
    }
  }
  return $found
}

# Find whether a cell's paths end at a macro's pin
proc reaches_macro {inst} {
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue] && [dict size $seen] < 400} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isInputSignal]} continue
        set next [$other getInst]
        if {[[$next getMaster] isBlock]} { return 1 }
        if {[dict exists $seen [$next getName]] || [[$next getMaster] isSequential]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return 0
}

# Pick the cells that sign-off's slack can spare, largest first
# Each cell picked takes its delay off every other hold cell that shares a path with it. The delay cells
# on the slices' clocks and on scan_en are kept, since they set the stagger and the scan enable's timing.
# A path into a macro keeps more: the SRAM's hold time grows with its input slew, which a removed cell
# changes, and one such path read 0.08 ns less at sign-off than its table gave.
# The tables follow sign-off's own budgets and read at most 2 ps above it, so a margin of 0.06 ns
# keeps 0.05 ns with room for the reroute.
set macro_margin 0.08

set ranked [lsort -real -decreasing -index 1 [lmap name [dict keys $budget] {
  set master [[$block findInst $name] getMaster]
  list $name [expr {[$master getWidth] * [$master getHeight]}]
}]]

# Keep the hold cells on the late scan-enable latch's input and on the enable that it drives
# Its data time is borrowed in shift and the enable runs the length of the block. A cell taken out
# there moved fanout repair onto that path, which cost 0.56 ns of shift setup at the slow corner, and
# the latch's data pin is left to the delay line on scan_en, which the routing stages size.
set latch [$block findInst u_late_scan_en_latch.u_cell]
set latch_cells [dict create]
foreach {pin forward} {Q 1 D 0} {
  set queue [list [[$latch findITerm $pin] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}] == 0} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $latch_cells [$inst getName]]} continue
      set inputs [lmap other [$inst getITerms] { if {![$other isInputSignal]} continue; set other }]
      set outputs [lmap other [$inst getITerms] { if {![$other isOutputSignal]} continue; set other }]
      if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
      dict set latch_cells [$inst getName] 1
      set next [[lindex [expr {$forward ? $outputs : $inputs}] 0] getNet]
      if {$next ne "NULL"} { lappend queue $next }
    }
  }
}
puts "hold recovery: [dict size $latch_cells] buffers and delay cells on the late scan-enable latch's paths kept"

# Keep the hold cells on the ring hops from one slice to the next
# Without its cell a hop hangs the next slice's input on the channel's long Metal4 wire, whose diode
# sign-off's antenna check counts only from the higher metal that joins it (ratio 286 against 200 at
# u_slice2/ring_in_valid), while the flow's check passed it.
proc drives_block {net output} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [expr {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]} { return 1 }
  }
  return 0
}
set hop_cells [dict create]
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$input eq "NULL" || $output eq "NULL"} continue
  if {[drives_block [$input getNet] 1] && [drives_block [$output getNet] 0]} {
    dict set hop_cells [$inst getName] 1
  }
}
puts "hold recovery: [dict size $hop_cells] cells on ring hops between slices kept"

# Take nothing out in the second round
# It only pads, on the extraction of the first round's layout, since taking a cell out also sharpens
# the slew into the cells behind it, which no table foretells.
set picked {}
set step [expr {[info exists ::env(RECOVER_STEP)] ? $::env(RECOVER_STEP) : "remove"}]
foreach entry [expr {$step eq "remove" ? $ranked : {}}] {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  set needed [expr {[reaches_macro $inst] ? $margin + $macro_margin : $margin}]
  if {[dict get $budget $name] < $needed} continue
  if {[$inst isDoNotTouch] || [string match u_slice* $name] || [string match scan_en_delay_* $name]} continue
  if {[dict exists $latch_cells $name] || [dict exists $hop_cells $name]} continue
  lappend picked $name
  set taken [dict get $::hold_delays $name]
  foreach other [concat [path_cells $inst 1] [path_cells $inst 0]] {
    if {[dict exists $budget $other]} {
      dict set budget $other [expr {[dict get $budget $other] - $taken}]
    }
  }
}
puts "hold recovery: $step round, [llength $picked] hold cells can go"

# Pad the endpoints that sign-off reads under the floor
# The routing stages' repair passed them in their own scenes; a delay cell ahead of the pin meets the
# floor where the pin's setup slack allows it.
set floor [expr {[info exists ::env(RECOVER_FLOOR)] ? $::env(RECOVER_FLOOR) : 0.06}]
set padded {}
dict for {pin entry} $short {
  lassign $entry slack setup kind
  if {$slack >= $floor} continue
  if {$kind eq "port"} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
      puts "hold recovery: note, port $pin reads $slack ns and is left to the port's own buffer"
      continue
    }
  }
  set cell [expr {$floor - $slack < 0.1 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
  if {![string is double -strict $setup] || $setup < 1.0} {
    puts "hold recovery: note, $pin reads $slack ns with setup slack $setup ns and is left as it is"
    continue
  }
  lappend padded [list $pin $cell $slack]
}

# Note each cell's place and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Open the routes for the change
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Take out the hold buffers and turn the port buffers' delay cells back into buffers
# A port keeps a buffer of its own, so a delay cell that stands as one becomes a plain buffer.
set removed {}
set kept_nets {}
set area 0.0
foreach name $picked {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  set input_net [[$inst findITerm A] getNet]
  lappend kept_nets [$input_net getName]
  set port_buffer 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
      set port_buffer 1
    }
  }
  if {$port_buffer || ![string match hold* $name]} {
    replace_cell $name sg13g2_buf_2
  } else {
    lappend removed $name
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts [format "hold recovery: %d hold buffers taken out, %d delay cells made buffers, %.1f um2 of hold cells" \
  [llength $removed] [expr {[llength $picked] - [llength $removed]}] $area]

set index 0
foreach entry $padded {
  lassign $entry pin cell slack
  incr index
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL"} {
    # Put an output's cell between its last cell and the port
    set driver [lindex [lmap iterm [[$bterm getNet] getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    lassign [$driver getAvgXY] ok x y
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_${step}_$index -net_name hold_${step}_$index
  } else {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold_${step}_$index -net_name hold_${step}_$index
  }
  puts "hold recovery: $cell ahead of $pin, which read $slack ns"
}

# Mend slew and capacitance on the nets that lost their buffers
# Without a buffer, the queue's data registers drove the SRAM's inputs at a 0.84 ns slew at the slow
# corner, and the SRAM's hold time there grew with it.
estimate_parasitics -placement
repair_design -cap_margin 25 -slew_margin 20

# Legalise the changed cells with every other cell locked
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

# Route again every net whose pins changed
set touched $kept_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold recovery: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Repair antennas on the new routes
set violations [check_antennas -report_file $out/antenna.rpt]
puts "hold recovery: $violations antenna violations"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  check_antennas -report_file $out/antenna.rpt
}

# Report timing and limits on the new wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/recover.spef
read_spef $out/recover.spef
time_ports_against_trees
report_scenes recovered
report_check_types -max_capacitance -max_slew -violators > $out/limits.rpt

# Save the layout
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
