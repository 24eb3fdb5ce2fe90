# Slack of the top's port groups

# Name the groups that the chip times in each mode
# Ports bounded only by a maximum delay (resets, and the ring and scan ports outside their mode) have no budget
# against a clock and are left out.
set port_groups {
  func {
    epoch_inputs input {epoch_strobe epoch_tag[*]}
    load_inputs input {load_valid load_addr[*] load_data[*]}
    load_outputs output {load_ready}
    replica_outputs output {replica_data[*] replica_valid[*]}
    ring_inputs input {ring_in_valid ring_in_data[*]}
    ring_outputs output {ring_out_valid ring_out_data[*]}
  }
  shift {
    scan_inputs input {scan_in[*]}
    scan_enable input {scan_en}
    scan_outputs output {scan_out[*]}
  }
}

proc port_group_slack {side ports direction} {
  set options [expr {$direction eq "input" ? [list -from $ports] : [list -to $ports]}]
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack {*}$options] {
    set slack [sta::time_sta_ui [$end slack]]
    # Take a borrowing latch's margin from the path behind it
    # A latch that borrows reports zero setup slack and hands the borrowed time to the paths that start at its D
    # pin, so their slack is what the port has left. A model hides the latch and gives only that margin.
    if {$side eq "max" && [$end is_latch_check] && abs($slack) < 0.0005} {
      set onward [lmap path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -from [$end pin]] {
        sta::time_sta_ui [$path slack]
      }]
      if {[llength $onward]} {
        set slack [tcl::mathfunc::min {*}$onward]
      }
    }

    # Leave out a latch that does not borrow
    # Its slack is only the time left before its enable opens; the port's margin through it would be that time
    # and what the paths launched at the opening edge leave, which the timer gives only when the latch borrows.
    # It is named in the report as not compared.
    if {$side eq "max" && [$end is_latch_check] && $slack >= 0.0005} {
      lappend ::latches_left_out [format "%s setup %.3f" [get_full_name [$end pin]] $slack]
      continue
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return none
  }
  return [format %.3f $worst]
}

# Write the worst setup and hold slack of each group of a mode
proc write_port_groups {path mode} {
  set ::latches_left_out {}
  set report [open $path w]
  foreach {group direction names} [dict get $::port_groups $mode] {
    set ports [get_ports $names]
    set line [format "%-22s setup %8s hold %8s" $group [port_group_slack max $ports $direction] \
      [port_group_slack min $ports $direction]]
    puts $report $line
    puts "port_groups: $line"
  }
  foreach latch [lsort -unique $::latches_left_out] {
    puts "port_groups: not compared, a latch that does not borrow: $latch"
  }
  close $report
}
