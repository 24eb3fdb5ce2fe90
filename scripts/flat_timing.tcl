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
foreach instance $block_instances {
  read_spef -path $instance $level_dir/crs_slice.spef
}
read_spef $level_dir/crs_top.spef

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
set parasitics {}
foreach level {crs_slice crs_top} {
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
if {$setup_wns < 0.0 || $hold_wns < 0.0} {
  puts "flat_timing: $mode $corner: FAIL, negative slack"
  exit 1
}
puts "flat_timing: $mode $corner: pass"
