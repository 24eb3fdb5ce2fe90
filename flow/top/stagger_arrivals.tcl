# Stagger arrivals in shift

set_thread_count 4
set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set corner [expr {[info exists ::env(ARRIVAL_CORNER)] ? $::env(ARRIVAL_CORNER) : "fast"}]
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set queue_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set slice_view [string map [list _slow.lib _$corner.lib] $::env(SLICE_LIB)]

# Hold the separation at the fast corner, where the delay line is shortest
# At the slow corner the groups are reported only, unless a separation is given.
if {[info exists ::env(LEAST_SEPARATION)]} {
  set least_separation $::env(LEAST_SEPARATION)
} elseif {$corner eq "fast"} {
  set least_separation 1.2
} else {
  set least_separation 0.0
}
puts "stagger arrivals: shift mode, $corner corner, groups at least $least_separation ns apart"

# Read the routed layout at one corner alone
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $platform/lib/${queue_macro}_$queue_suffix.lib
read_liberty $slice_view
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
if {[$block findInst u_stagger.u_top_mux.u_mux] eq "NULL"} {
  error "stagger arrivals: no stagger muxes in [$block getName]"
}

# Time shift mode behind the trees, on extracted wires
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules

# Read the slice's clock latency inside its view
# The view gives the latency from the clock pin to the slice's registers as a
# table over the pin's slew; its smallest-slew entry stands for the sharp
# edge that the tree delivers, the midpoint of the early and late tables.
proc view_latency {path} {
  set text [read [open $path]]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}]
    if {[regexp $pattern $text -> value]} {
      lappend found $value
    }
  }
  if {[llength $found] != 2} {
    puts "stagger arrivals: note, $path gives no clock latency inside the slice; taken as 0"
    return 0.0
  }
  expr {([lindex $found 0] + [lindex $found 1]) / 2.0}
}
set slice_latency [view_latency $slice_view]

# Count the slice's flip-flops, which shift at its pin's arrival plus that latency
set slice_flops 0
set chains [open $::env(SLICE_CHAINS)]
foreach line [split [read $chains] \n] {
  if {[scan $line "%d %d" segment length] == 2} {
    incr slice_flops $length
  }
}
close $chains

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

# Read a pin's rising clock arrival, midway between early and late
# A pin behind an inverter, such as a scan_in lockup flip-flop's, rises on the clock's falling edge and
# gives none.
proc rise_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin_name]]
  set number {(-?[0-9][0-9.]*)}
  if {[regexp "\\(clk \\^\\) r $number:$number" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  if {[regexp {\(clk \^\) r ---:---} $text]} {
    return ""
  }
  error "stagger arrivals: no rising clk arrival at $pin_name"
}

# Take each group's mean arrival
set groups {slice0 slice1 top slice2 slice3}
set table {}
foreach group $groups {
  set root [[[$block findInst u_stagger.u_${group}_mux.u_mux] findITerm X] getNet]
  set total 0.0
  set weight 0
  set lowest inf
  set highest -inf
  set count 0
  set inverted 0
  foreach iterm [group_sinks $root] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [rise_arrival $name]
    if {$arrival eq ""} {
      incr inverted
      continue
    }
    set share 1
    if {[[$inst getMaster] getName] eq "crs_slice"} {
      set arrival [expr {$arrival + $slice_latency}]
      set share $slice_flops
    }
    set total [expr {$total + $share * $arrival}]
    incr weight $share
    set lowest [expr {min($lowest, $arrival)}]
    set highest [expr {max($highest, $arrival)}]
    incr count
  }
  if {$count == 0} {
    error "stagger arrivals: group $group reaches no sink"
  }
  if {$inverted} {
    puts "stagger arrivals: $group: $inverted sinks on the inverted clock left out"
  }
  lappend table [list $group $count [expr {$total / $weight}] $lowest $highest]
}

# Report the groups and the gaps between neighbours
set report [open $::env(ARRIVAL_REPORT) w]
puts $report "shift mode, $corner corner, least separation $least_separation ns"
puts $report [format "%-8s %6s %9s %9s %9s %11s" group sinks mean_ns min_ns max_ns separation]
set previous ""
set failed 0
foreach row $table {
  lassign $row group count mean lowest highest
  set gap ""
  if {$previous ne ""} {
    set gap [format %.3f [expr {$mean - $previous}]]
    if {$gap < $least_separation} {
      incr failed
    }
  }
  puts $report [format "%-8s %6d %9.3f %9.3f %9.3f %11s" $group $count $mean $lowest $highest $gap]
  set previous $mean
}
puts $report [format "slice clock latency inside the view %.3f ns, %d flip-flops a slice" $slice_latency $slice_flops]
close $report
puts [read [open $::env(ARRIVAL_REPORT)]]
if {$failed} {
  error "stagger arrivals: FAIL, $failed neighbouring groups less than $least_separation ns apart"
}
puts "stagger arrivals: pass"
