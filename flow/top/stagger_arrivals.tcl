# Stagger arrivals in shift

set_thread_count 4
set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set corner [expr {[info exists ::env(ARRIVAL_CORNER)] ? $::env(ARRIVAL_CORNER) : "fast"}]
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set queue_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
foreach name {STAGE_DB SLICE_CHAINS ARRIVAL_SPEF SLICE_LATENCY_LIB SLICE_LEF ARRIVAL_REPORT} {
  if {![info exists ::env($name)]} {
    error "stagger arrivals: $name is not set"
  }
}
foreach input [list $::env(STAGE_DB) $::env(ARRIVAL_SPEF) $::env(SLICE_LATENCY_LIB) $::env(SLICE_LEF)] {
  if {![file exists $input]} {
    error "stagger arrivals: $input is missing"
  }
}

# Hold the gaps at the fast corner, the latch window at the slow one
set least_gap [expr {[info exists ::env(LEAST_SEPARATION)] ? $::env(LEAST_SEPARATION) : 1.2}]
set window_margin [expr {[info exists ::env(WINDOW_MARGIN)] ? $::env(WINDOW_MARGIN) : 1.0}]
set derate 0.05
puts "stagger arrivals: shift mode, $corner corner, [file tail $::env(ARRIVAL_SPEF)]"

# Read the routed layout at one corner alone
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $platform/lib/${queue_macro}_$queue_suffix.lib
read_liberty $::env(SLICE_LATENCY_LIB)
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
if {[$block findInst u_stagger.u_top_mux.u_mux] eq "NULL"} {
  error "stagger arrivals: no stagger muxes in [$block getName]"
}

# Time shift mode on sign-off's wires, without derates
# The derate goes on afterwards, on the paths that two groups do not share.
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_sdc $::env(TOP_SDC)
unset_timing_derate
read_spef $::env(ARRIVAL_SPEF)
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

# Read the slice's earliest and latest clock latency over its pin's slew
proc latency_tables {path} {
  set text [read [open $path]]
  set templates {}
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "stagger arrivals: $path has no clk pin"
  }
  set end [string first {pin(} $text [expr {$start + 8}]]
  set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set tables {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\[^v\]*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp $pattern $pin_text -> template values]} {
      error "stagger arrivals: $path gives no $kind clock latency at clk"
    }
    dict set tables $kind [list [dict get $templates $template] [split $values ,]]
  }
  return $tables
}
proc interpolate {table slew} {
  lassign $table index values
  set count [llength $index]
  for {set i 1} {$i < $count - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set latency [latency_tables $::env(SLICE_LATENCY_LIB)]

# Count the slice's flip-flops, which weigh its pin in the group's mean
set slice_flops 0
set chains [open $::env(SLICE_CHAINS)]
foreach line [split [read $chains] \n] {
  if {[scan $line "%d %d" segment length] == 2} {
    incr slice_flops $length
  }
}
close $chains
if {$slice_flops == 0} {
  error "stagger arrivals: no flip-flops in $::env(SLICE_CHAINS)"
}

# Find the sinks behind a net, through buffers, inverters and clock muxes
proc group_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
        continue
      }
      if {[$master getName] eq "sg13g2_antennanp"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Read a pin's clock arrival on one edge of clk
proc clock_arrival {pin_name edge} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin_name]]
  set number {(-?[0-9][0-9.]*)}
  set edge [string map {^ \\^} $edge]
  if {[regexp "\\(clk $edge\\) r $number:$number" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  if {[regexp "\\(clk $edge\\) r ---:---" $text]} {
    return ""
  }
  error "stagger arrivals: no arrival on clk $edge at $pin_name"
}
proc pin_slew {pin_name} {
  set slew [get_property [get_pins $pin_name] slew_max_rise]
  if {![string is double -strict $slew]} {
    error "stagger arrivals: no slew at $pin_name"
  }
  return $slew
}

# Collect each group's registers at the clock's rising edge
# A slice counts at its pin's arrival plus its earliest and latest inner latency at the pin's slew. The
# scan_in lockup flip-flops rise on the clock's falling edge and form an event of their own.
set groups {slice0 slice1 top slice2 slice3}
set table {}
set falling {}
foreach group $groups {
  set mux [$block findInst u_stagger.u_${group}_mux.u_mux]
  set tap_net [[$mux findITerm A1] getNet]
  set common ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set common [clock_arrival [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] ^]
    }
  }
  if {$common eq ""} {
    set common [clock_arrival [string map {\\ {}} "[$mux getName]/A1"] ^]
  }
  set early inf
  set late -inf
  set early_name ""
  set late_name ""
  set total 0.0
  set weight 0
  set count 0
  foreach iterm [group_sinks [[$mux findITerm X] getNet]] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [clock_arrival $name ^]
    if {$arrival eq ""} {
      set arrival [clock_arrival $name v]
      if {$arrival eq ""} {
        error "stagger arrivals: no clk arrival at $name"
      }
      lappend falling [list $name $arrival]
      continue
    }
    set first $arrival
    set last $arrival
    set share 1
    if {[[$inst getMaster] getName] eq "crs_slice"} {
      set slew [pin_slew $name]
      set first [expr {$arrival + [interpolate [dict get $latency min] $slew]}]
      set last [expr {$arrival + [interpolate [dict get $latency max] $slew]}]
      set share $slice_flops
      puts [format "stagger arrivals: %s at %.3f ns, slew %.3f ns, inner latency %.3f to %.3f ns" $name $arrival $slew \
        [expr {$first - $arrival}] [expr {$last - $arrival}]]
    }
    if {$first < $early} {
      set early $first
      set early_name $name
    }
    if {$last > $late} {
      set late $last
      set late_name $name
    }
    set total [expr {$total + $share * ($first + $last) / 2.0}]
    incr weight $share
    incr count
  }
  if {$count == 0} {
    error "stagger arrivals: group $group reaches no sink"
  }
  lappend table [list $group $count [expr {$total / $weight}] $early $late $common $early_name $late_name]
}
if {![llength $falling]} {
  error "stagger arrivals: no register on the falling edge, the scan_in lockup flip-flops are missing"
}

# Compare neighbouring groups, earliest of the later against latest of the earlier
set report [open $::env(ARRIVAL_REPORT) w]
puts $report "shift mode, $corner corner, [file tail $::env(ARRIVAL_SPEF)], slice latency from [file tail $::env(SLICE_LATENCY_LIB)]"
puts $report [format "%-8s %6s %9s %9s %9s  %-s" group sinks mean_ns early_ns late_ns "earliest and latest register"]
foreach row $table {
  lassign $row group count mean early late common early_name late_name
  puts $report [format "%-8s %6d %9.3f %9.3f %9.3f  %s, %s" $group $count $mean $early $late $early_name $late_name]
}
puts $report ""
puts $report [format "%-16s %9s %9s %11s" pair mean_gap gap derated_gap]
set failed 0
foreach earlier [lrange $table 0 end-1] later [lrange $table 1 end] {
  set common [lindex $earlier 5]
  set gap [expr {[lindex $later 3] - [lindex $earlier 4]}]
  set derated [expr {(1.0 - $derate) * ([lindex $later 3] - $common) - (1.0 + $derate) * ([lindex $earlier 4] - $common)}]
  set verdict ""
  if {$corner eq "fast" && $gap < $least_gap} {
    incr failed
    set verdict "  under $least_gap"
  }
  puts $report [format "%-16s %9.3f %9.3f %11.3f%s" "[lindex $earlier 0]-[lindex $later 0]" \
    [expr {[lindex $later 2] - [lindex $earlier 2]}] $gap $derated $verdict]
}

# Keep the falling-edge event clear of every group, in this cycle and its neighbours
set event_early [tcl::mathfunc::min {*}[lmap item $falling { lindex $item 1 }]]
set event_late [tcl::mathfunc::max {*}[lmap item $falling { lindex $item 1 }]]
puts $report ""
puts $report [format "scan_in lockup flip-flops: %d on the falling edge, %.3f to %.3f ns" [llength $falling] $event_early $event_late]
foreach row $table {
  lassign $row group count mean early late
  set distance inf
  foreach cycle {-1 0 1} {
    set shift [expr {2.0 * $half_period * $cycle}]
    set distance [expr {min($distance, max($event_early - $late - $shift, $early + $shift - $event_late))}]
  }
  set verdict ""
  if {$corner eq "fast" && $distance < $least_gap} {
    incr failed
    set verdict "  under $least_gap"
  }
  puts $report [format "  to %-8s %9.3f%s" $group $distance $verdict]
}

# Bound the window that each lockup latch bridges
# A latch on the top's clock opens half a period after its group and must still be open when the far
# group's edge arrives, so the widest distance between the top's group and slice 0's, and slice 3's,
# with the derate, stays inside the half period.
set rows [dict create {*}[concat {*}[lmap row $table { list [lindex $row 0] $row }]]]
set top [dict get $rows top]
puts $report ""
puts $report [format "latch windows against the %.3f ns half period" $half_period]
foreach {first second} {slice0 top top slice3} {
  set earlier [dict get $rows $first]
  set later [dict get $rows $second]
  set common [lindex $earlier 5]
  set width [expr {[lindex $later 4] - [lindex $earlier 3]}]
  set derated [expr {(1.0 + $derate) * ([lindex $later 4] - $common) - (1.0 - $derate) * ([lindex $earlier 3] - $common)}]
  set room [expr {$half_period - $derated}]
  set verdict ""
  if {$corner eq "slow" && $room < $window_margin} {
    incr failed
    set verdict "  under $window_margin ns inside"
  }
  puts $report [format "  %-6s to %-6s %9.3f ns, derated %.3f ns, %.3f ns inside%s" $first $second $width $derated $room $verdict]
}

# Report the time that each latch borrows against what it can lend
puts $report ""
puts $report "latch borrowing, setup"
set latches [lsort [lmap inst [$block getInsts] {
  if {![string match sg13g2_dl* [[$inst getMaster] getName]] || ![[$inst getMaster] isSequential]} continue
  $inst getName
}]]
set least_lend inf
foreach latch $latches {
  with_output_to_variable text [list report_checks -path_delay max -to [get_pins $latch/D] -format full -digits 3]
  if {![regexp {max time borrow\s+(-?[0-9.]+)} $text -> lend]} {
    if {[regexp {No paths found} $text]} {
      puts $report [format "  %-40s no path" $latch]
      continue
    }
    set lend ""
  }
  set borrowed 0.0
  regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrowed
  regexp {(-?[0-9.]+)\s+slack} $text -> slack
  if {$lend eq ""} {
    puts $report [format "  %-40s slack %7.3f, no borrowing" $latch $slack]
    continue
  }
  set least_lend [expr {min($least_lend, $lend - $borrowed)}]
  puts $report [format "  %-40s borrows %7.3f of %7.3f ns, slack %7.3f" $latch $borrowed $lend $slack]
}
puts $report [format "least time left to lend %.3f ns" $least_lend]
close $report
puts [read [open $::env(ARRIVAL_REPORT)]]
if {$failed} {
  error "stagger arrivals: FAIL, $failed figures under their bounds"
}
puts "stagger arrivals: pass"
