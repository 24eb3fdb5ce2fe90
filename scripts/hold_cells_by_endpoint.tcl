# Hold cells by endpoint

set platform $::env(PLATFORM_DIR)
set pattern $::env(HOLD_PATTERN)
set delay_cells $::env(HOLD_DELAY_CELLS)
set exclude $::env(HOLD_EXCLUDE)
set report_path $::env(HOLD_REPORT)

proc fail {message} {
  puts "hold_cells: FAIL, $message"
  exit 1
}

# Check the inputs
set inputs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(HOLD_LIB) $::env(HOLD_DB) $::env(HOLD_COUNT)]
foreach lef $::env(HOLD_LEFS) {
  lappend inputs $lef
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}

# Read the layout
# The Liberty is read only so that the database knows its sequential cells.
puts "hold_cells: reading $::env(HOLD_DB)"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_liberty $::env(HOLD_LIB)
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Judge the spares apart
source [file join [file dirname [info script]] spare_rules.tcl]
set spares_pass [spare_verdict $block hold_cells]

proc is_hold {inst} {
  global pattern delay_cells exclude
  set name [$inst getName]
  if {[string match $exclude $name]} {
    return 0
  }
  expr {[string match $pattern $name] || [string match $delay_cells [[$inst getMaster] getName]] || [spare_used_hold $inst]}
}

proc is_skipped {master} {
  expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}}
}

proc pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

# Follow a net forward to registers, macros and output ports
# Combinational cells are passed as well as buffers, so that an endpoint behind
# a mux or a gate is still found.
proc endpoints {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set found "port [$bterm getName]" 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[is_skipped $master]} continue
      if {[$master isBlock]} {
        dict set found "macro [pin_name $iterm]" 1
      } elseif {[$master isSequential]} {
        dict set found "register [pin_name $iterm]" 1
      } else {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [signal_net $output] ne ""} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  dict keys $found
}

# Trace an instance's inputs back to their start points
proc start_points {inst} {
  set found {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [signal_net $iterm]] eq ""} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          dict set found "port [$bterm getName]" 1
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
          dict set found "macro [pin_name $driver]" 1
        } elseif {[$master isSequential]} {
          dict set found "register [pin_name $driver]" 1
        } elseif {![string match sg13g2_tie* [$master getName]]} {
          lappend queue [$driver getInst]
        }
      }
    }
  }
  dict keys $found
}

proc any_match {items patterns} {
  foreach item $items {
    foreach pattern $patterns {
      if {[string match $pattern $item]} {
        return 1
      }
    }
  }
  return 0
}

proc all_match {items patterns} {
  if {![llength $items]} {
    return 0
  }
  foreach item $items {
    if {![any_match [list $item] $patterns]} {
      return 0
    }
  }
  return 1
}

# Class a hold cell by what it serves
# The cell's name settles the delay lines that the flow placed itself. The
# start points then settle ports whose paths fan out, and the endpoints the rest.
proc hold_class {name sources ends} {
  if {[string match u_slice*_clock_delay* $name]} {
    return slice_clock
  }
  if {[string match scan_en_delay_* $name] || "port scan_en" in $sources} {
    return scan_enable
  }
  if {[any_match $sources {{port load_*} {port epoch_*}}]} {
    return load_inputs
  }
  if {[any_match $sources {{port scan_in*} {register scan_lockup_*} {macro u_slice*/scan_out*}}]
      || [any_match $ends {{register scan_lockup_*} {register scan_retime_out_*} {macro u_slice*/scan_in*} {port scan_out*}}]} {
    return scan
  }
  if {[all_match $sources {{register u_output_align.*}}] && [all_match $ends {{port replica_data*} {port replica_valid*}}]} {
    return align_to_ports
  }
  if {[any_match $sources {{macro u_slice*}}] && [all_match $ends {{register u_output_align.*}}]} {
    return slice_to_align
  }
  return other
}

# Name the endpoints of a cell in another class
proc other_group {ends} {
  if {[any_match $ends {{macro u_slice*}}]} {
    return "top registers into slice inputs"
  }
  if {[any_match $ends {{macro u_queue.*}}]} {
    return "registers into the queue SRAM"
  }
  if {[all_match $ends {{register */SCD}}]} {
    return "scan shift inside the top (SCD)"
  }
  set kinds [lsort -unique [lmap end $ends {
    regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+_/} $end /] {[*]}
  }]]
  return "inside the top, to [join $kinds {, }]"
}

# Class every hold cell
puts "hold_cells: tracing the hold cells"
set classes {slice_to_align align_to_ports load_inputs scan scan_enable slice_clock other}
set labels {
  slice_to_align "(a) slice outputs into the output-alignment flip-flops"
  align_to_ports "(b) alignment flip-flops to the replica ports"
  load_inputs "(c) load and epoch inputs"
  scan "(d) scan crossings"
  scan_enable "(e) scan enable"
  slice_clock "(f) slice clock-net delay cells"
  other "(g) other"
}
set count {}
set area {}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set others {}
set other_area {}
set listing {}
set cell_area 0.0
set cells 0
set holds 0
set hold_area 0.0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_skipped $master]} continue
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]

  # Leave the spares out of the cell area, as the hold-area count does
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $size}]
    incr spares
    continue
  }
  set cell_area [expr {$cell_area + $size}]
  incr cells
  if {![is_hold $inst]} continue
  incr holds
  set hold_area [expr {$hold_area + $size}]

  set ends {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [signal_net $iterm] ne ""} {
      set ends [concat $ends [endpoints [$iterm getNet]]]
    }
  }
  set ends [lsort -unique $ends]
  set sources [lsort [start_points $inst]]
  set name [$inst getName]
  set class [hold_class $name $sources $ends]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $size}]
  if {$class eq "other"} {
    if {![llength $ends]} {
      fail "$name reaches no endpoint and can't be classed"
    }
    set group [other_group $ends]
    dict incr others $group
    dict set other_area $group [expr {([dict exists $other_area $group] ? [dict get $other_area $group] : 0.0) + $size}]
  }
  lappend listing [list $name [$master getName] $size $class $sources $ends]
}
puts "hold_cells: $holds hold cells of $cells cells"
puts [format "hold_cells: %d spare cells, %.1f um2, left out" $spares $spare_area]
if {$spare_used_file ne ""} {
  puts "hold_cells: [dict size $spare_used] used spares in $spare_used_file, counted as cells"
}
if {!$spares_pass} {
  fail "the spares are not fully tied off or too few"
}
if {$cells == 0 || $holds == 0} {
  fail "no standard cells or no hold cells in $::env(HOLD_DB)"
}

# Check the sums against the hold-area count
set summed 0
foreach class $classes {
  incr summed [dict get $count $class]
}
if {$summed != $holds} {
  fail "the classes hold $summed cells, not $holds"
}
set counted ""
set spares_counted ""
set reference [open $::env(HOLD_COUNT)]
foreach line [split [read $reference] \n] {
  regexp {^hold_cells (\d+)$} $line -> counted
  regexp {^spare_cells (\d+)$} $line -> spares_counted
}
close $reference
if {$spares_counted ne "" && $spares_counted != $spares} {
  fail "$spares spare cells here against $spares_counted by the hold-area count in $::env(HOLD_COUNT)"
}
if {$counted eq ""} {
  fail "no hold_cells line in $::env(HOLD_COUNT)"
}
if {$counted != $holds} {
  fail "$holds hold cells here against $counted by the hold-area count in $::env(HOLD_COUNT)"
}

# Write the report
set share [expr {100.0 * $hold_area / $cell_area}]
set out [open $report_path w]
puts $out "database $::env(HOLD_DB)"
puts $out "hold cells: names $pattern, delay cells $delay_cells, less $exclude"
puts $out [format "cells %d, cell area %.1f um2" $cells $cell_area]
puts $out [format "spares %d, %.1f um2, in neither" $spares $spare_area]
puts $out ""
puts $out [format "%-58s %6s %10s %8s" class cells area_um2 share_pct]
foreach class $classes {
  puts $out [format "%-58s %6d %10.1f %8.3f" [dict get $labels $class] [dict get $count $class] [dict get $area $class] \
    [expr {100.0 * [dict get $area $class] / $cell_area}]]
}
puts $out [format "%-58s %6d %10.1f %8.3f" total $holds $hold_area $share]
puts $out ""
puts $out "other, by endpoint"
foreach group [lsort [dict keys $others]] {
  puts $out [format "  %-56s %6d %10.1f" $group [dict get $others $group] [dict get $other_area $group]]
}
puts $out ""
puts $out "cells"
foreach row [lsort -index 0 -dictionary $listing] {
  lassign $row name master size class sources ends
  # Shorten the start points of a wide cone
  if {[llength $sources] > 4} {
    set sources [concat [lrange $sources 0 3] "and [expr {[llength $sources] - 4}] more"]
  }
  puts $out [format "%-28s %-22s %6.2f %-15s from %s to %s" $name $master $size $class [join $sources ", "] [join $ends ", "]]
}
close $out

foreach class $classes {
  puts [format "hold_cells: %-16s %5d cells %9.1f um2 %7.3f%%" $class [dict get $count $class] [dict get $area $class] \
    [expr {100.0 * [dict get $area $class] / $cell_area}]]
}
puts [format "hold_cells: total %d cells, %.1f of %.1f um2, %.3f%%, matching the hold-area count; report in %s" \
  $holds $hold_area $cell_area $share $report_path]
