# Spare cell report

set platform $::env(PLATFORM_DIR)
set level $::env(SPARE_LEVEL)
set database $::env(SPARE_DB)
set share_limit $::env(SPARE_SHARE_LIMIT_PCT)
set share_aim [expr {[info exists ::env(SPARE_SHARE_AIM_PCT)] ? $::env(SPARE_SHARE_AIM_PCT) : ""}]
set gate_limit $::env(SPARE_GATE_LIMIT_UM)
set flop_limit $::env(SPARE_FLOP_LIMIT_UM)
set ring_node [expr {[info exists ::env(SPARE_RING_NODE)] ? $::env(SPARE_RING_NODE) : ""}]
set ring_count [expr {[info exists ::env(SPARE_RING_COUNT)] ? $::env(SPARE_RING_COUNT) : ""}]
set failures 0
set lines {}

proc figure {words {verdict ""}} {
  global level lines failures
  set line "spares: $level $words[expr {$verdict eq "" ? "" : " $verdict"}]"
  puts $line
  lappend lines $line
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc judge {condition} {
  expr {[uplevel 1 [list expr $condition]] ? "pass" : "FAIL"}
}

proc finish {} {
  global level lines failures
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  set line "spares: $level $verdict"
  puts $line
  lappend lines $line
  if {[info exists ::env(SPARE_REPORT)]} {
    set out [open $::env(SPARE_REPORT) w]
    puts $out [join $lines \n]
    close $out
  }
  exit [expr {$failures ? 1 : 0}]
}

# Check the inputs
set inputs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(SPARE_LIB) $database]
foreach lef $::env(SPARE_LEFS) {
  lappend inputs $lef
}
foreach path $inputs {
  if {![file readable $path]} {
    figure "input $path missing" FAIL
    finish
  }
}

# Read the layout
# The Liberty is read only so that the database knows its registers.
puts "spares: $level reading $database"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_liberty $::env(SPARE_LIB)
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
figure "database $database"
if {[$block getName] ne $level} {
  figure "block [$block getName] is not $level" FAIL
  finish
}

source [file join [file dirname [info script]] spare_rules.tcl]

# Find the ring node's centre, the mean place of its registers
if {$ring_node eq "" || ![string is integer -strict $ring_count]} {
  figure "ring node or its spare count not given (SPARE_RING_NODE, SPARE_RING_COUNT)" FAIL
  finish
}
set node_xs {}
set node_ys {}
foreach inst [$block getInsts] {
  if {![string match $ring_node.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set box [$inst getBBox]
  lappend node_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  lappend node_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
if {![llength $node_xs]} {
  figure "ring node $ring_node has no registers" FAIL
  finish
}
set node_x [expr {[tcl::mathop::+ {*}$node_xs] / [llength $node_xs]}]
set node_y [expr {[tcl::mathop::+ {*}$node_ys] / [llength $node_ys]}]

# Break a layout for the self-tests
# SPARE_BREAK=ring moves every spare NAND near the ring node to the die's corner.
set spare_break_mode [expr {[info exists ::env(SPARE_BREAK)] ? $::env(SPARE_BREAK) : ""}]
if {$spare_break_mode eq "ring"} {
  set corner [$block getDieArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_spare $inst] || [spare_role $inst] ne "nand"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {abs($x - $node_x) + abs($y - $node_y) > 2 * $gate_limit} continue
    $inst setLocation [$corner xMin] [$corner yMin]
    incr moved
  }
  puts "spares: self-test, $moved spare NAND gates near $ring_node moved to the die's corner"
} elseif {$spare_break_mode ne ""} {
  spare_break $block $spare_break_mode
}

# Sort every instance
# Macros and the fill, decap, antenna and tap cells are left out of the
# standard-cell area, as in the hold-area count.
set cells {}
set registers {}
set spares {}
set used {}
set unknown {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {[is_spare $inst]} {
    set role [spare_role $inst]
    if {$role eq ""} {
      lappend unknown "[$inst getName] ([$master getName])"
      continue
    }
    lappend spares [list $inst $role $x $y]
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {![string match CORE* $type]} {
    lappend unknown "[$inst getName] ([$master getName], $type)"
    continue
  }
  if {[is_used_spare $inst]} {
    lappend used [list $inst [spare_role $inst]]
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells [list [$inst getName] $x $y]
  if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    lappend registers [list [$inst getName] $x $y]
  }
}
foreach name [lrange $unknown 0 9] {
  figure "unclassified $name" FAIL
}
figure "unclassified [llength $unknown]" [judge {[llength $unknown] == 0}]
if {![llength $cells]} {
  figure "no standard cells" FAIL
  finish
}

# Count the spares by role and cell
set roles [concat $spare_gate_roles dff tielo tiehi]
set count {}
set clusters {}
set other_cells {}
foreach spare $spares {
  lassign $spare inst role
  set cell [[$inst getMaster] getName]
  dict incr count "$role $cell"
  if {$cell ne [dict get $spare_masters $role]} {
    lappend other_cells "[$inst getName] $cell"
  }
  regexp {^spare_([fg][0-9]+)_} [$inst getName] -> cluster
  dict incr clusters $cluster,$role
  dict set clusters $cluster 1
}
foreach role $roles {
  set found 0
  foreach key [lsort [dict keys $count]] {
    if {[lindex $key 0] ne $role} continue
    figure "count $key [dict get $count $key]"
    set found 1
  }
  if {!$found} {
    figure "count $role [dict get $spare_masters $role] 0"
  }
}
figure "count total [llength $spares]" [judge {[llength $spares] > 0}]

# Count the spares that the change took, which are logic now
set used_roles {}
if {$spare_used_file ne ""} {
  set used_count {}
  foreach entry $used {
    lassign $entry inst role
    dict incr used_count "$role [[$inst getMaster] getName]"
    regexp {^spare_([fg][0-9]+)_} [$inst getName] -> cluster
    dict set used_roles $cluster,$role 1
  }
  foreach key [lsort [dict keys $used_count]] {
    figure "used $key [dict get $used_count $key]"
  }
  figure "used total [llength $used] of [dict size $spare_used] listed in $spare_used_file, counted as cells"
  set used_faults [spare_used_faults $block]
  foreach fault [lrange $used_faults 0 19] {
    figure "used $fault" FAIL
  }
  figure "used_faults [llength $used_faults]" [judge {[llength $used_faults] == 0}]
}
if {![llength $spares]} {
  finish
}

# Hold the spares to the agreed cells
foreach line [lrange $other_cells 0 9] {
  lassign $line name cell
  regexp {_([a-z]+)[0-9]+$} $name -> role
  figure "cell $name $cell agreed [dict get $spare_masters $role]" FAIL
}
figure "agreed_cells [expr {[llength $spares] - [llength $other_cells]}] of [llength $spares]" \
  [judge {[llength $other_cells] == 0}]

# Check each cluster's make-up
# A cluster holds every gate role and a tie, and a full one flip-flops too.
# A role that the change took counts as held, since the rules on the spares
# left are those of reach.
set full 0
set gate_only 0
set incomplete {}
foreach key [lsort -dictionary [dict keys $clusters]] {
  if {[string first , $key] >= 0} continue
  set kind [string index $key 0]
  incr [expr {$kind eq "f" ? "full" : "gate_only"}]
  set wanted [expr {$kind eq "f" ? [concat $spare_gate_roles dff] : $spare_gate_roles}]
  foreach role $wanted {
    if {![dict exists $clusters $key,$role] && ![dict exists $used_roles $key,$role]} {
      lappend incomplete "spare_$key has no $role"
    }
  }
  if {![dict exists $clusters $key,tielo] && ![dict exists $clusters $key,tiehi]
      && ![dict exists $used_roles $key,tielo] && ![dict exists $used_roles $key,tiehi]} {
    lappend incomplete "spare_$key has no tie cell"
  }
}
foreach line [lrange $incomplete 0 9] {
  figure "cluster $line" FAIL
}
figure "clusters full $full gate_only $gate_only incomplete [llength $incomplete]" [judge {[llength $incomplete] == 0}]

# Judge the share of the standard-cell area
set share [expr {100.0 * $spare_area / $cell_area}]
figure [format "spare_area_um2 %.1f" $spare_area]
figure [format "cell_area_um2 %.1f" $cell_area]
figure [format "share_pct %.2f limit %s%s" $share $share_limit [expr {$share_aim eq "" ? "" : " aim $share_aim"}]] \
  [judge {$share <= $share_limit}]

# Find the cell farthest from its nearest spare of a role
# Distances are Manhattan, between cell centres.
proc farthest {points targets} {
  set worst 0.0
  set worst_name ""
  foreach point $points {
    lassign $point name x y
    set nearest Inf
    foreach {tx ty} $targets {
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  list $worst $worst_name
}

proc spare_places {spares wanted} {
  set places {}
  foreach spare $spares {
    lassign $spare inst role x y
    if {$role eq $wanted} {
      lappend places $x $y
    }
  }
  return $places
}

# Judge the reach of each gate role from every cell, and of the flip-flops from every register
puts "spares: $level measuring [llength $cells] cells and [llength $registers] registers"
foreach role $spare_gate_roles {
  set places [spare_places $spares $role]
  if {![llength $places]} {
    figure "distance_um $role none limit $gate_limit" FAIL
    continue
  }
  lassign [farthest $cells $places] distance name
  figure [format "distance_um %s %.1f limit %s at %s" $role $distance $gate_limit [string map {\\ {}} $name]] [judge {$distance <= $gate_limit}]
}
set places [spare_places $spares dff]
if {![llength $registers]} {
  figure "registers 0, none found in $database" FAIL
} elseif {![llength $places]} {
  figure "distance_um dff none limit $flop_limit" FAIL
} else {
  lassign [farthest $registers $places] distance name
  figure [format "distance_um dff %.1f limit %s at %s" $distance $flop_limit [string map {\\ {}} $name]] [judge {$distance <= $flop_limit}]
}

# Judge the spares left around the ring node
# A change at the node takes the spares nearest to it, so each gate type needs more than one there to keep
# the reach of the cells around the node afterwards.
foreach role $spare_gate_roles {
  set near 0
  foreach {x y} [spare_places $spares $role] {
    if {abs($x - $node_x) + abs($y - $node_y) <= $gate_limit} {
      incr near
    }
  }
  figure [format "ring_node %s %s %d within %s um of %.1f %.1f, at least %d" $ring_node $role $near $gate_limit \
    $node_x $node_y $ring_count] [judge {$near >= $ring_count}]
}

# Take the spare of each gate type nearest to the ring node, as a change there would, and judge the reach of
# the rest, with the taken spare counted as a cell
# On a layout that a change has made, the figure tells what a further change would leave, which the rules do
# not bound, so it is printed as a note.
set forecast [expr {$spare_used_file ne ""}]
foreach role $spare_gate_roles {
  set places [spare_places $spares $role]
  if {[llength $places] < 4} {
    figure "ring_reach_um $role fewer than two spares" [expr {$forecast ? "" : "FAIL"}]
    continue
  }
  set nearest -1
  set nearest_distance Inf
  for {set index 0} {$index < [llength $places]} {incr index 2} {
    set distance [expr {abs([lindex $places $index] - $node_x) + abs([lindex $places $index+1] - $node_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set taken [list taken [lindex $places $nearest] [lindex $places $nearest+1]]
  set rest [lreplace $places $nearest $nearest+1]
  lassign [farthest [concat $cells [list $taken]] $rest] distance name
  if {$forecast} {
    figure [format "note ring_reach_um %s %.1f at %s, were a further change to take the nearest spare" $role \
      $distance [string map {\\ {}} $name]]
    continue
  }
  figure [format "ring_reach_um %s %.1f limit %s at %s, nearest spare taken" $role $distance $gate_limit \
    [string map {\\ {}} $name]] [judge {$distance <= $gate_limit}]
}

# Check that every spare is fully tied off
set root [spare_clock_root $block]
set faults {}
foreach spare $spares {
  lassign $spare inst role
  foreach fault [spare_faults $inst $role $root] {
    lappend faults "[$inst getName] $fault"
  }
}
foreach fault [lrange $faults 0 19] {
  figure "fault $fault" FAIL
}
figure "tied_off [expr {[llength $spares] - [llength [lsort -unique [lmap fault $faults { lindex $fault 0 }]]]}] of [llength $spares]" \
  [judge {[llength $faults] == 0}]

# Check that every spare flip-flop hangs on a leaf of its group's tree
# A flip-flop on the root net itself was left out of the tree.
if {$root eq "NULL"} {
  figure "clock root not found" FAIL
  finish
}
set leaves 0
set depths {}
set flops 0
foreach spare $spares {
  lassign $spare inst role
  if {$role ne "dff"} continue
  incr flops
  lassign [spare_clock_path [[$inst findITerm CLK] getNet] $root] depth inversions
  if {$depth < 0} {
    figure "clock [$inst getName] off the tree of [$root getName]" FAIL
  } elseif {$depth == 0} {
    figure "clock [$inst getName] on the root net [$root getName]" FAIL
  } else {
    incr leaves
    lappend depths $depth
  }
}
set range [expr {[llength $depths] ? "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]" : "none"}]
figure "clock_leaf $leaves of $flops root [$root getName] depth $range" [judge {$leaves == $flops && $flops > 0}]

finish
