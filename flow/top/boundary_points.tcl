# Slack across the slice boundary

# Name the paths that the slices' views and the flat hierarchy are compared on
# Each line is a label, the slice pin that the path passes and its endpoint; with no endpoint the path ends at
# the slice pin in the views and at the register behind it when flat.
set boundary_points {
  replica_slice0 u_slice0/replica_data[0] {u_output_align.data_q[0]$_DFF_PN0_/D}
  replica_slice1 u_slice1/replica_data[127] {u_output_align.data_q[255]$_DFF_PN0_/D}
  replica_slice2 u_slice2/replica_data[0] {u_output_align.data_q[256]$_DFF_PN0_/D}
  replica_slice3 u_slice3/replica_data[127] {u_output_align.data_q[511]$_DFF_PN0_/D}
  replica_valid_slice0 u_slice0/replica_valid[0] {u_output_align.valid_q[0]$_DFF_PN0_/D}
  replica_valid_slice3 u_slice3/replica_valid[7] {u_output_align.valid_q[31]$_DFF_PN0_/D}
  ring_top_slice0 u_slice0/ring_in_valid {}
  ring_slice0_slice1 u_slice1/ring_in_data[0] {}
  ring_slice1_slice2 u_slice2/ring_in_data[7] {}
  ring_slice2_slice3 u_slice3/ring_in_valid {}
  ring_slice3_out u_slice3/ring_out_valid ring_out_valid
}

# Worst slack of the paths that a set of report_checks options selects, or none
proc worst_slack_of {side options} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$options] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return none
  }
  return [format %.3f $worst]
}

# Write the worst slack of each point, of the top's own endpoints and of the slices' inputs
# The slices are cells when timed from their views and hierarchies when flat: a path into a slice ends at its pin
# in the one and passes it in the other. Paths that stay inside one slice are left out, since the views hide them.
proc write_boundary_points {path} {
  set slices [get_cells u_slice*]
  set flat [get_property [lindex $slices 0] is_hierarchical]
  set into [expr {$flat ? "-through" : "-to"}]
  set slice_inputs {}
  foreach pin [get_pins -of_objects $slices -filter "direction == input"] {
    if {[file tail [get_full_name $pin]] ni {clk ring_clk}} {
      lappend slice_inputs $pin
    }
  }
  set top_ends [concat [get_cells -filter "ref_name != crs_slice" *] [all_outputs]]

  set lines {}
  foreach {label pin endpoint} $::boundary_points {
    set options [expr {$endpoint eq "" ? [list $into [get_pins $pin]] : [list -through [get_pins $pin] -to [get_pins_or_ports $endpoint]]}]
    lappend lines [list $label [worst_slack_of max $options] [worst_slack_of min $options]]
  }
  lappend lines [list top_endpoints [worst_slack_of max [list -to $top_ends]] [worst_slack_of min [list -to $top_ends]]]
  lappend lines [list slice_inputs [worst_slack_of max [list $into $slice_inputs]] [worst_slack_of min [list $into $slice_inputs]]]

  set report [open $path w]
  foreach line $lines {
    lassign $line label setup hold
    puts $report [format "%-22s setup %8s hold %8s" $label $setup $hold]
    puts [format "boundary_points: %-22s setup %8s hold %8s" $label $setup $hold]
  }
  close $report
}

proc get_pins_or_ports {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports $name]
  }
  return $found
}
