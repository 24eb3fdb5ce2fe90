# Worst slack by endpoint class

set mode $::env(TABLE_MODE)
set corner $::env(TABLE_CORNER)
set timing_dir $::env(CLASS_SIGNOFF_TIMING)
set corner_dir [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set facts [file join $timing_dir $mode $corner_dir sta.tsv]
foreach input [list $::env(TABLE_SPEF) $facts $::env(CLASS_TABLE_SCRIPT)] {
  if {![file exists $input]} {
    error "slack by class: $input is missing"
  }
}
set classes {outputs inputs macro_pins latches register_to_register}

# Read sign-off's endpoints and sort them into classes
# A line of the facts is kind, side, role, port flag, slack, endpoint and startpoint, tab apart.
set latches {}
set macro_pins {}
set stream [open $facts]
set rows [split [read $stream] \n]
close $stream
foreach row $rows {
  set fields [split $row \t]
  switch -- [lindex $fields 0] {
    sink {
      if {[string match */GATE_N [lindex $fields 2]]} {
        dict set latches [file dirname [lindex $fields 2]] 1
      }
    }
    macro_pin { dict set macro_pins [lindex $fields 1] 1 }
  }
}
proc class_of {endpoint startpoint} {
  if {[string first / $endpoint] < 0} { return outputs }
  if {[string first / $startpoint] < 0} { return inputs }
  if {[dict exists $::macro_pins $endpoint]} { return macro_pins }
  if {[dict exists $::latches [file dirname $endpoint]]} { return latches }
  return register_to_register
}
set signoff {}
set ended 0
foreach row $rows {
  if {$row eq ""} continue
  set fields [split $row \t]
  set kind [lindex $fields 0]
  if {$kind eq "end"} { set ended 1 }
  if {$kind ne "slack"} continue
  if {[llength $fields] != 7} {
    error "slack by class: unparsed line in $facts: $row"
  }
  lassign $fields kind side role port slack endpoint startpoint
  if {$role in {recovery removal}} continue
  if {$role ni {setup hold {latch setup} {output setup} {output hold}} || ![string is double -strict $slack]} {
    error "slack by class: unparsed line in $facts: $row"
  }
  set key [list $side [class_of $endpoint $startpoint]]
  if {![dict exists $signoff $key] || $slack < [lindex [dict get $signoff $key] 0]} {
    dict set signoff $key [list $slack $endpoint]
  }
}
if {!$ended} {
  error "slack by class: $facts ends early"
}
puts "slack by class: sign-off's endpoints read from $facts"

# Time the layout as the hold recovery's tables do
source $::env(CLASS_TABLE_SCRIPT)

# Sort the flow's endpoints the same way
# Each endpoint's worst path in each path group is taken, as sign-off lists them, and classed by its
# endpoint and its startpoint. A path behind a borrowing latch then starts at that latch, and the
# borrowing latch itself ends at 0 slack, on both sides.
set roles {setup hold {latch setup} {output setup} {output hold} recovery removal}
set flow {}
foreach side {max min} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set role [$end check_role]
    if {$role ni $roles} {
      error "slack by class: unknown check role '$role' at [get_full_name [$end pin]]"
    }
    if {$role in {recovery removal}} continue
    set endpoint [get_full_name [$end pin]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set slack [format %.4f [sta::time_sta_ui [$end slack]]]
    set key [list $side [class_of $endpoint $startpoint]]
    if {![dict exists $flow $key] || $slack < [lindex [dict get $flow $key] 0]} {
      dict set flow $key [list $slack $endpoint]
    }
    incr count
  }
  if {!$count} {
    error "slack by class: the flow found no $side paths in $mode mode"
  }
  puts "slack by class: $count $side endpoints timed"
}

# Write the worst slack of each class and side
set out [open $::env(CLASS_OUT).new w]
foreach side {max min} {
  foreach class $classes {
    lassign [expr {[dict exists $flow [list $side $class]] ? [dict get $flow [list $side $class]] : {none -}}] slack flow_endpoint
    lassign [expr {[dict exists $signoff [list $side $class]] ? [dict get $signoff [list $side $class]] : {none -}}] reference endpoint
    puts $out [list $mode $corner $side $class $slack $reference $endpoint $flow_endpoint]
    puts [format "slack by class: %-7s %-4s %-4s %-21s flow %8s  sign-off %8s" $mode $corner $side $class $slack $reference]
  }
}
close $out
file rename -force $::env(CLASS_OUT).new $::env(CLASS_OUT)
