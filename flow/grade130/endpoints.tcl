# Setup endpoints and worst paths of one scene

# Name a scene, or none for a session of one corner
proc scene_options {scene} {
  if {$scene eq ""} {
    return {}
  }
  return [list -scenes $scene]
}

# Write every setup endpoint's worst slack with its startpoint
proc write_setup_endpoints {scene path} {
  set stream [open $path w]
  set count 0
  foreach end [find_timing_paths -path_delay max {*}[scene_options $scene] -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $stream [format "%s\t%s\t%.4f" [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] [get_property $end slack]]
    incr count
  }
  close $stream
  if {$count == 0} {
    error "endpoints: scene $scene has no setup endpoint"
  }
  puts "endpoints: [expr {$scene eq "" ? "one corner" : $scene}], $count setup endpoints in $path"
}

# Write the worst setup paths with their clock paths, cells and nets
proc write_worst_paths {scene path count} {
  report_checks -path_delay max {*}[scene_options $scene] -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins nets fanout capacitance} -digits 3 > $path
}
