# Flat timing across the hierarchy

set level_dir $::env(FLAT_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set block_instances $::env(FLAT_INSTANCES)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Read the corner's libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the slices' netlist inside
read_verilog $level_dir/crs_slice.v
read_verilog $level_dir/crs_top.v
link_design -hier crs_top

# Read each level's parasitics
# Read each level's wires, the flow's own or a sign-off run's of this corner
set slice_spef [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : "$level_dir/crs_slice.spef"}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : "$level_dir/crs_top.spef"}]
foreach spef [list $slice_spef $top_spef] {
  if {![file exists $spef]} {
    error "flat timing: $spef is missing"
  }
}
foreach instance $block_instances {
  read_spef -path $instance $slice_spef
}
read_spef $top_spef

# Carry exceptions on a slice into the flat design
# The constraints name a slice as a cell and its ports as its pins, as the
# sign-off command times it. Flat, a slice is a hierarchy, so a path starts at
# its registers and passes its ports instead of ending there.
rename set_false_path set_false_path_as_written
proc hierarchical {object} {
  expr {![catch {get_property $object is_hierarchical} flag] && $flag eq "1"}
}
proc set_false_path {args} {
  set kept {}
  set through {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "-from"} {
      set starts {}
      foreach object [lindex $args [incr i]] {
        if {[hierarchical $object]} {
          set prefix "[get_full_name $object]/*"
          foreach register [all_registers_flat -cells] {
            if {[string match $prefix [get_full_name $register]]} {
              lappend starts $register
            }
          }
        } else {
          lappend starts $object
        }
      }
      lappend kept -from $starts
    } elseif {$word eq "-to"} {
      set ends {}
      foreach object [lindex $args [incr i]] {
        if {[hierarchical $object]} {
          lappend through $object
        } else {
          lappend ends $object
        }
      }
      if {[llength $ends]} {
        lappend kept -to $ends
      }
    } else {
      lappend kept $word
    }
  }
  if {[llength $through]} {
    lappend kept -through $through
  }
  set_false_path_as_written {*}$kept
}

# Leave arcs of a slice's view to its logic
# A slice's timing view has arcs that its constraints disable in some modes.
# Flat, the slice's own cells and the case analysis on its inputs decide them.
rename set_disable_timing set_disable_timing_as_written
proc set_disable_timing {args} {
  foreach object [lindex $args end] {
    if {[hierarchical $object]} {
      return
    }
  }
  set_disable_timing_as_written {*}$args
}

# Read the mode's constraints
set propagate [expr {$::env(FLAT_PROPAGATE) eq "1"}]
if {$propagate} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode

# Keep the slices' registers out of the constraints' register lists
# As the sign-off command times the top, a slice is a cell and its registers
# are none of the top's. Left in, they would move the mean clock arrival that
# the port budgets count from, and widen the stagger exceptions.
rename all_registers all_registers_flat
proc all_registers {args} {
  set own {}
  foreach object [all_registers_flat {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach instance $::block_instances {
      if {[string match $instance/* $name]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend own $object
    }
  }
  return $own
}
read_sdc $::env(FLAT_SDC)
rename all_registers {}
rename all_registers_flat all_registers

# Double the late delays for the self-test, which must then fail
if {[info exists ::env(FLAT_SELF_TEST)]} {
  set_timing_derate -late 2.0
}

# Propagate the clocks once the trees are built
if {$propagate} {
  set_propagated_clock [all_clocks]
}

# Set the port budgets as a sign-off run applied them
# The budget helper's version for this timer names another reference register than sign-off's, and
# this timer counts an output's hold from the reference's late arrival where sign-off takes the early
# one with no reconvergence credit. Each budget that counts from a reference register is set again from
# sign-off's own constraints, against the clock's edge offset by the reference's early arrival for
# -min and its late arrival for -max.
if {[info exists ::env(FLAT_BUDGETS)]} {
  set stream [open $::env(FLAT_BUDGETS)]
  set lines [split [read $stream] \n]
  close $stream
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  set budgets {}
  foreach line $lines {
    if {![string match {*-reference_pin*} $line]} continue
    if {![regexp $pattern $line -> direction delay clock side reference port]} {
      error "flat timing: unparsed port budget in $::env(FLAT_BUDGETS): $line"
    }
    lappend budgets [list $direction $delay $clock $side $reference $port]
  }
  if {![llength $budgets]} {
    error "flat timing: no port budget with a reference register in $::env(FLAT_BUDGETS)"
  }
  foreach key [lsort -unique [lmap budget $budgets { list [lindex $budget 0] [lindex $budget 2] [lindex $budget 5] }]] {
    lassign $key direction clock port
    unset_${direction}_delay -clock [get_clocks $clock] [get_ports $port]
  }
  set number {(-?[0-9][0-9.]*)}
  set arrivals [dict create]
  foreach budget $budgets {
    lassign $budget direction delay clock side reference port
    if {![dict exists $arrivals $reference]} {
      with_output_to_variable text [list report_arrival -digits 6 [get_pins $reference]]
      if {![regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
        error "flat timing: no rising arrival of $clock at $reference"
      }
      dict set arrivals $reference [list $early $late]
    }
    lassign [dict get $arrivals $reference] early late
    set arrival [expr {$side eq "min" ? $early : $late}]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set_${direction}_delay $value -clock [get_clocks $clock] -$side -add_delay [get_ports $port]
  }
  puts "flat_timing: [llength $budgets] port budgets set as in $::env(FLAT_BUDGETS)"
}

set parasitics {}
foreach level {crs_slice crs_top} {
  if {[info exists ::env(FLAT_SLICE_SPEF)]} {
    lappend parasitics "$level sign-off"
    continue
  }
  set source [open $level_dir/$level.parasitics]
  lappend parasitics "$level [lindex [read $source] 0]"
  close $source
}
set parasitics [join $parasitics {, }]

# Report the worst paths and the summary
set prefix $reports/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $prefix.paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $prefix.paths
report_check_types -violators -max_slew -max_capacitance > $prefix.electrical
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set summary [open $prefix.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "parasitics {$parasitics}"
puts $summary "clocks [expr {$propagate ? "propagated" : "ideal"}]"
puts $summary [format "setup_wns_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_ns %.3f" $setup_tns]
puts $summary [format "hold_wns_ns %.3f" $hold_wns]
puts $summary [format "hold_tns_ns %.3f" $hold_tns]
close $summary

# Write the slack across the slice boundary, against which the slices' views are checked
if {[info exists ::env(FLAT_POINTS)]} {
  source $::env(FLAT_POINTS)
  write_boundary_points $prefix.points
}

puts [format "flat_timing: %s %s (%s): setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" \
  $mode $corner $parasitics $setup_wns $setup_tns $hold_wns $hold_tns]
# A run that only gives the views' reference reports its slack without judging it; missing inputs still stop it
if {$setup_wns < 0.0 || $hold_wns < 0.0} {
  if {[info exists ::env(FLAT_UNJUDGED)] && $::env(FLAT_UNJUDGED) eq "1"} {
    puts "flat_timing: $mode $corner: negative slack, not judged in this run"
    exit 0
  }
  puts "flat_timing: $mode $corner: FAIL, negative slack"
  exit 1
}
puts "flat_timing: $mode $corner: pass"
