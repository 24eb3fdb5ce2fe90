# Top scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set latch_master [$db findMaster sg13g2_dllrq_1]
set retime_master [$db findMaster sg13g2_dfrbpq_1]
set tie_master [$db findMaster sg13g2_tiehi]

# Find the slices in index order and the group clocks
# Each group's clock is the output of its stagger mux, ahead of the tree.
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "crs_slice"} continue
  $inst getName
}]]
set slices [lmap name $slices { $block findInst $name }]
if {[llength $slices] != 4} {
  error "scan stitch: found [llength $slices] slices, not 4"
}
proc mux_output {block name} {
  set inst [$block findInst u_stagger.u_${name}_mux.u_mux]
  if {$inst eq "NULL"} {
    error "scan stitch: no stagger mux u_stagger.u_${name}_mux"
  }
  [$inst findITerm X] getNet
}
set top_clock [mux_output $block top]
set slice_clocks [lmap index {0 1 2 3} { mux_output $block slice$index }]
set undelayed_clock [lindex $slice_clocks 0]

# Pick the lockup clock of each slice's crossings
# A crossing's latch takes the earlier of its two groups. Slices 0 and 1 shift
# before the top and slices 2 and 3 after it.
set crossing_clocks [list [lindex $slice_clocks 0] [lindex $slice_clocks 1] $top_clock $top_clock]

# Read the slice's chain segments
set segments {}
set file [open $::env(SLICE_CHAINS)]
foreach line [split [read $file] \n] {
  if {[scan $line "%d %d" segment length] == 2} {
    dict set segments $segment $length
  }
}
close $file
set segment_count [dict size $segments]
set chain_count [llength [lmap term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  set term
}]]
if {$chain_count != 4 * $segment_count} {
  error "scan stitch: $chain_count scan_in ports for 4 slices of $segment_count segments"
}

# Gather the top's scan flip-flops into units
# A flip-flop whose output feeds only the data pin of one other flip-flop
# stays next to it in the chain, so a synchronizer's first stage always shifts
# straight into its second stage. Units are cut at four flip-flops.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
set follower {}
set led {}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || [$next findITerm SCD] eq "NULL" || $next eq $inst} continue
  dict set follower $inst $next
  dict set led $next 1
}
set units {}
foreach inst $flops {
  if {[dict exists $led $inst]} continue
  set unit [list $inst]
  while {[dict exists $follower [lindex $unit end]]} {
    set next [dict get $follower [lindex $unit end]]
    if {$next in $unit} break
    if {[llength $unit] == 4} {
      lappend units $unit
      set unit {}
    }
    lappend unit $next
  }
  lappend units $unit
}
set placed_flops [llength [concat {*}$units]]
if {$placed_flops != [llength $flops]} {
  error "scan stitch: units hold $placed_flops of [llength $flops] flip-flops"
}

# Split the units between the north and south strips, each west to east
set slice_bottom [[[lindex $slices 0] getBBox] yMin]
set north {}
set south {}
foreach unit $units {
  lassign [[lindex $unit 0] getLocation] x y
  if {$y < $slice_bottom} {
    lappend south [list $x $y $unit]
  } else {
    lappend north [list $x $y $unit]
  }
}
set north [lsort -integer -index 0 $north]
set south [lsort -integer -index 0 $south]

# Share the top flip-flops so that every chain has the same length
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr total [dict get $segments [expr {$chain % $segment_count}]]
}
set quotas {}
set before 0
set segments_before 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {round(($chain + 1) * double($total) / $chain_count)}]
  incr segments_before [dict get $segments [expr {$chain % $segment_count}]]
  lappend quotas [expr {$end - $segments_before - $before}]
  set before [expr {$end - $segments_before}]
}

# Take whole units from a strip until a quota is filled
# With a limit, no unit is taken that would pass it.
proc take_units {strip_name quota {limit inf}} {
  upvar $strip_name strip
  set taken {}
  set count 0
  while {$count < $quota && [llength $strip]} {
    set size [llength [lindex $strip 0 2]]
    if {$count + $size > $limit} break
    set strip [lassign $strip entry]
    lappend taken $entry
    incr count $size
  }
  list $taken $count
}

# Give the south strip's flip-flops to a few chains of each slice
# Each such chain goes down one channel and back, so only these chains cross
# the slice row. The rest share the north strip west to east. Every chain
# keeps at least one north flip-flop for its tail, since the latch out of a
# slice opens half a period late and must not drive scan_out itself.
set mean_quota [expr {double([llength $flops]) / $chain_count}]
set south_chains [expr {int(ceil([llength [concat {*}[lmap entry $south { lindex $entry 2 }]]] / ($mean_quota - 2)))}]
set south_per_slice [expr {int(ceil($south_chains / 4.0))}]
set south_step [expr {max(1, $segment_count / $south_per_slice)}]
set carry 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quota [expr {[lindex $quotas $chain] - $carry}]
  set segment [expr {$chain % $segment_count}]
  set from_south {}
  if {$segment % $south_step == 0 && $segment / $south_step < $south_per_slice} {
    lassign [take_units south $quota [expr {$quota - 1}]] from_south count
    set quota [expr {$quota - $count}]
  }
  lassign [take_units north $quota] from_north count
  set carry [expr {$count - $quota}]
  dict set chain_units $chain [list $from_south $from_north]
}
if {[llength $south] || [llength $north]} {
  error "scan stitch: [llength $south] south and [llength $north] north units left over"
}

# Order units into a path from a start point, nearest first
proc nearest_path {entries x y} {
  set path {}
  while {[llength $entries]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend path {*}[lindex $entry 2]
    lassign [[lindex $entry 2 end] getLocation] x y
  }
  return $path
}

# Make a lockup latch with its reset tied off, at a place in the top
proc lockup_latch {name clock x y} {
  upvar block block latch_master latch_master tie_master tie_master
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_off]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $clock
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x 2880
  }
  return $latch
}

# Make a plain flip-flop with its reset tied off, at a place in the top
proc retime_flop {name clock x y} {
  upvar block block retime_master retime_master tie_master tie_master
  set flop [odb::dbInst_create $block $retime_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_off]
  [$tie findITerm L_HI] connect $high
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm CLK] connect $clock
  foreach inst [list $flop $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x 2880
  }
  return $flop
}

# Join a pin to a net, making a net for an output that has none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Place of a pin's middle
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "scan stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  list $x $y
}

# Rewire a slice's tied scan input
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
  }
}

# Stitch each chain
# scan_in, a lockup flip-flop on the undelayed clock, head flip-flops, a latch into the
# slice, the slice segment, a latch out of the slice, tail flip-flops, a retiming
# flip-flop and scan_out. The latches at the slice stand just north of its scan pins.
set row_height [expr {round(3.78 * $micron)}]
set report [open $::env(CHAIN_REPORT) w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$chain / $segment_count}]
  set segment [expr {$chain % $segment_count}]
  set slice [lindex $slices $index]
  set slice_top [[$slice getBBox] yMax]
  set crossing_clock [lindex $crossing_clocks $index]
  lassign [dict get $chain_units $chain] from_south from_north

  # Split the flip-flops into head and tail
  # South units all go in the head, one trip down and back. North units west
  # of the middle of the chain's share go in the head, towards the slice's
  # scan inputs on its west end, the rest in the tail, from its scan outputs
  # on the east end.
  set north_sorted [lsort -integer -index 0 $from_north]
  set half [expr {[llength $from_south] ? 0 : [llength $north_sorted] / 2}]
  set head_units [concat $from_south [lrange $north_sorted 0 [expr {$half - 1}]]]
  set tail_units [lrange $north_sorted $half end]
  if {![llength $tail_units]} {
    error "scan stitch: chain $chain has no tail flip-flop"
  }

  # Find the ports and slice pins
  set scan_in_port [$block findBTerm scan_in\[$chain\]]
  set scan_out_port [$block findBTerm scan_out\[$chain\]]
  lassign [$scan_in_port getFirstPinLocation] ok port_x port_y
  set entry_pin [$slice findITerm scan_in\[$segment\]]
  set exit_pin [$slice findITerm scan_out\[$segment\]]
  lassign [pin_place $entry_pin] entry_x entry_y
  lassign [pin_place $exit_pin] exit_x exit_y
  set latch_y [expr {$slice_top + 2 * $row_height}]

  # Take scan_in on the undelayed clock's falling edge
  # scan_in counts from the clock's edge at the pin and may change right after it, so a latch that
  # closes on the rising edge needed hold delay on every port. A flip-flop on the inverted clock of its
  # own tree (built with the clock trees) takes the bit mid-cycle and holds it past the later groups'
  # edges, as a lockup latch would, without adding a shift stage.
  set in_flop [retime_flop scan_lockup_in_$chain $undelayed_clock $port_x [expr {$port_y - 3 * $row_height}]]
  [$in_flop findITerm D] connect [$scan_in_port getNet]
  set from [output_net $block [$in_flop findITerm Q] scan_chain_${chain}_in]

  # Shift through the head
  set head [nearest_path $head_units $port_x $port_y]
  foreach inst $head {
    [$inst findITerm SCD] connect $from
    set from [output_net $block [$inst findITerm Q] scan_chain_${chain}_[$inst getId]]
  }

  # Cross into the slice
  set entry_latch [lockup_latch scan_lockup_entry_$chain $crossing_clock $entry_x $latch_y]
  [$entry_latch findITerm D] connect $from
  set from [output_net $block [$entry_latch findITerm Q] scan_chain_${chain}_entry]
  detach $entry_pin
  $entry_pin connect $from

  # Cross out of the slice
  set exit_latch [lockup_latch scan_lockup_exit_$chain $crossing_clock [expr {$exit_x - 6000}] $latch_y]
  [$exit_latch findITerm D] connect [output_net $block $exit_pin scan_chain_${chain}_segment]
  set from [output_net $block [$exit_latch findITerm Q] scan_chain_${chain}_exit]

  # Shift through the tail
  set tail [nearest_path $tail_units $exit_x $latch_y]
  foreach inst $tail {
    [$inst findITerm SCD] connect $from
    set from [output_net $block [$inst findITerm Q] scan_chain_${chain}_[$inst getId]]
  }

  # Retime the tail on the undelayed clock
  # scan_out counts from the clock's edge at the pin, and the top's tail flip-flops launch two stagger
  # steps later, past the output budget at the slow corner. A plain flip-flop on the second group's
  # clock, one step before the top's, takes the tail's bit and drives the port early in the next cycle.
  # The first group's clock would serve too, but its early registers pull the shift mode's mean arrival
  # below the top's port registers by more than the port skew allows.
  lassign [$scan_out_port getFirstPinLocation] ok out_x out_y
  set retime [retime_flop scan_retime_out_$chain [lindex $slice_clocks 1] $out_x [expr {$out_y - 3 * $row_height}]]
  [$retime findITerm D] connect $from
  set from [output_net $block [$retime findITerm Q] scan_chain_${chain}_out]

  # Feed scan_out through the port buffer that held it low
  set port_buffer NULL
  foreach iterm [[$scan_out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  detach $buffer_input
  $buffer_input connect $from

  set length [expr {[llength $head] + [dict get $segments $segment] + [llength $tail] + 1}]
  lappend lengths $length
  puts $report "$chain $length"
  puts [format "scan stitch: chain %d, %d head, slice %d segment %d (%d), %d tail, %d flip-flops" \
    $chain [llength $head] $index $segment [dict get $segments $segment] [llength $tail] $length]
}
close $report

# Remove the tie cells that held the slices' scan inputs and scan_out
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr removed
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts [format "scan stitch: %d chains of %d to %d flip-flops, %d tie cells removed" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $removed]

# Buffer the chain inputs, which had no load when the ports were buffered
for {set chain 0} {$chain < $chain_count} {incr chain} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net scan_in\[$chain\] -buffer_name scan_in_port -net_name scan_in_buffered
}

# Keep the port buffers through repair
# With no hold delay behind them, setup repair took them out as needless, and the ports then met the
# lockup flip-flops unbuffered.
set_dont_touch [get_cells scan_in_port*]
