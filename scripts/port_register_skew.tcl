# Port register skew

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
set report_path $::env(SKEW_REPORT)
set label "$mode $corner"

proc fail {message} {
  puts "port_skew: $::label: FAIL, $message"
  exit 1
}

if {![dict exists {slow 1 typ 1 fast 1} $corner]} {
  fail "unknown corner $corner"
}
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set queue_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set spef $::env(SKEW_PARASITICS)/$cell_suffix.spef
set slice_view $::env(SKEW_SLICE_VIEWS)/crs_slice_$corner.lib

# Check the inputs
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$queue_macro.lef $::env(SKEW_SLICE_LEF)]
set libs [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib $platform/lib/${queue_macro}_$queue_suffix.lib $slice_view]
foreach path [concat $lefs $libs [list $::env(SKEW_DB) $spef $::env(SKEW_SDC) $::env(SKEW_OFFSETS)]] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}

# Read the registers clocked apart for pin timing
# They are listed in the sign-off settings and are not held to the mean, but
# they still count in it.
set offset_text [read [open $::env(SKEW_OFFSETS)]]
set offsets {}
foreach {whole names} [regexp -all -inline {\[\[timing\.offset\]\]\s*name\s*=\s*\[([^\]]*)\]} $offset_text] {
  foreach name [regexp -all -inline {"[^"]+"} $names] {
    lappend offsets [string trim $name \"]
  }
}
if {![llength $offsets]} {
  fail "no timing.offset names in $::env(SKEW_OFFSETS)"
}

# Read the routed top at one corner
puts "port_skew: $label: reading $::env(SKEW_DB) and $spef"
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
read_spef $spef

# Constrain the mode behind the built trees
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SKEW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set clock [lindex [get_clocks clk] 0]
set edge_time [dict create ^ [sta::time_sta_ui [lindex [$clock waveform] 0]] v [sta::time_sta_ui [lindex [$clock waveform] 1]]]
set block [ord::get_db_block]

# Find the clock root of a register
# The driver chain is walked back through buffers and inverters to the first
# stagger mux, the scan_in inverter or another driver.
proc clock_root {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? "port" : "none"}]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^u_stagger\.u_(\w+)_mux\.u_mux$} $name -> group]} {
      return $group
    }
    if {$name eq "scan_in_clock_root"} {
      return scan_in_clock
    }
    if {![regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} {
      return $name
    }
    set iterm [$inst findITerm A]
  }
}

# Read the clock arrival of each register's active edge
# Flip-flops and positive latches open on a rising clock pin, the negative
# lockup latches on a falling one. Each latency is taken from the edge of clk
# that causes it, midway between early and late, so a register behind an
# inverter counts from the falling edge.
puts "port_skew: $label: reading the clock arrivals"
set arrivals {}
set rising {}
set roots {}
set unclocked 0
set line_pattern {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[[sta::sta_to_db_inst $inst] getMaster] eq "NULL" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set name [string map {\\ {}} [get_full_name $pin]]
  switch [get_property $pin lib_pin_name] {
    CLK - GATE { set active r }
    GATE_N { set active f }
    default { fail "unknown clock pin $name" }
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set early inf
  set late -inf
  set from_rise 0
  foreach line [split [string trim $text] \n] {
    # Skip the timer's own messages, which it prints into the same text
    if {[string trim $line] eq "" || [regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $line]} continue
    if {![regexp $line_pattern [string trim $line] -> clock_name source rise_early rise_late fall_early fall_late]} {
      fail "unparsed arrival line at $name: $line"
    }
    if {$clock_name ne "clk"} continue
    lassign [expr {$active eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] first last
    if {$first eq "---"} continue
    if {![string is double -strict $first] || ![string is double -strict $last]} {
      fail "unparsed arrival line at $name: $line"
    }
    set shift [dict get $edge_time $source]
    set early [expr {min($early, $first - $shift)}]
    set late [expr {max($late, $last - $shift)}]
    if {$source eq "^"} {
      set from_rise 1
    }
  }
  if {$early == inf} {
    incr unclocked
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  dict set arrivals $name $arrival
  if {$from_rise} {
    dict set rising $name $arrival
  }
  dict set roots $name [clock_root $pin]
}
set registers [dict size $arrivals]
puts "port_skew: $label: $registers registers on clk, $unclocked clock pins without it"
if {$registers == 0} {
  fail "no registers on clk"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / $registers}]
set rising_mean [expr {[dict size $rising] ? [tcl::mathop::+ {*}[dict values $rising]] / [dict size $rising] : 0.0}]

# Find the port registers
# An input counts where its path ends at a register's check that no delay
# bound replaces; an output counts every register in its fan-in.
puts "port_skew: $label: finding the port registers"
set by_instance {}
foreach name [dict keys $arrivals] {
  dict set by_instance [file dirname $name] $name
}
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
  set instance [string map {\\ {}} [get_full_name [[$end pin] instance]]]
  if {[dict exists $by_instance $instance]} {
    dict set port_registers [dict get $by_instance $instance] input
  }
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000] {
  if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
    lappend outputs [$end pin]
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $arrivals $name]} {
      dict set port_registers $name [expr {[dict exists $port_registers $name] ? "both" : "output"}]
    }
  }
}
if {![dict size $port_registers]} {
  fail "no port registers on clk"
}

# Measure each port register against the mean
set held 0
set worst -1.0
set worst_pin ""
set rows {}
foreach name [lsort -dictionary [dict keys $port_registers]] {
  set instance [file dirname $name]
  set listed 0
  foreach pattern $offsets {
    if {[string match $pattern $instance]} {
      set listed 1
    }
  }
  set arrival [dict get $arrivals $name]
  set distance [expr {$arrival - $mean}]
  if {!$listed} {
    incr held
    if {abs($distance) > $worst} {
      set worst [expr {abs($distance)}]
      set worst_pin $name
    }
  }
  lappend rows [list $name [dict get $port_registers $name] $arrival $distance [expr {$listed ? "offset" : "held"}]]
}
if {$held == 0} {
  fail "every port register is listed as offset"
}

# Group the registers that make up the mean
proc register_family {instance} {
  foreach {pattern family} {
    scan_lockup_in_* "scan_in lockup flip-flops"
    scan_retime_out_* "scan_out retiming flip-flops"
    scan_lockup_entry_* "lockup latches"
    scan_lockup_exit_* "lockup latches"
    u_late_scan_en_latch.* "late scan-enable latch"
  } {
    if {[string match $pattern $instance]} {
      return $family
    }
  }
  return registers
}
set classes {}
dict for {name arrival} $arrivals {
  set key [list [register_family [file dirname $name]] [dict get $roots $name]]
  dict lappend classes $key $arrival
}
set counted 0
dict for {key values} $classes {
  incr counted [llength $values]
}
if {$counted != $registers} {
  fail "the register classes hold $counted registers, not $registers"
}

# Write the report
set out [open $report_path w]
puts $out "mode $mode, corner $corner"
puts $out "database $::env(SKEW_DB)"
puts $out "parasitics $spef"
puts $out [format "registers on clk %d, mean arrival %.4f ns" $registers $mean]
puts $out [format "registers clocked from the rising edge %d, their mean %.4f ns" [dict size $rising] $rising_mean]
puts $out [format "port registers %d, %d held to the mean, %d listed as offset" [dict size $port_registers] $held [expr {[dict size $port_registers] - $held}]]
puts $out [format "worst %.4f ns at %s, arrival %.4f" $worst $worst_pin [dict get $arrivals $worst_pin]]
puts $out ""
puts $out "registers in the mean, by class and clock root"
puts $out [format "%-30s %-16s %6s %10s %10s %10s" class root count mean_ns min_ns max_ns]
foreach key [lsort -index 1 [lsort -index 0 [dict keys $classes]]] {
  set values [dict get $classes $key]
  puts $out [format "%-30s %-16s %6d %10.4f %10.4f %10.4f" {*}$key [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $out ""
puts $out "port registers"
puts $out [format "%-60s %-7s %10s %10s %s" register side arrival_ns from_mean status]
foreach row $rows {
  puts $out [format "%-60s %-7s %10.4f %+10.4f %s" {*}$row]
}
close $out

puts [format "port_skew: %s: worst %.4f ns at %s, arrival %.4f, mean %.4f over %d registers; %d port registers, %d held" \
  $label $worst $worst_pin [dict get $arrivals $worst_pin] $mean $registers [dict size $port_registers] $held]
