# Hold buffer area

set platform $::env(PLATFORM_DIR)
set level $::env(HOLD_LEVEL)
set pattern $::env(HOLD_PATTERN)
# Delay cells count wherever they stand, as only hold repair puts them in,
# but under names of its own or of the cells that it resized; the stagger's
# own delay line is left out by name.
set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : ""}]
set exclude [expr {[info exists ::env(HOLD_EXCLUDE)] ? $::env(HOLD_EXCLUDE) : ""}]
set limit $::env(HOLD_LIMIT_PCT)

# Read the technology, cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Judge the spares apart
source [file join [file dirname [info script]] spare_rules.tcl]
set spares_pass [spare_verdict $block "hold_area: $level"]

# Sum the standard cells and the hold buffers
# Fill, decap and antenna cells are no logic and count in neither sum. Spares
# are summed apart, so that their buffers and delay cells never count as hold
# cells and the share stays one of the working logic.
set cell_area 0.0
set spare_area 0.0
set spares 0
set hold_area 0.0
set cells 0
set holds 0
set used 0
set used_holds 0
set by_name 0.0
set by_cell 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set name [$inst getName]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set excluded [expr {$exclude ne "" && [string match $exclude $name]}]
  if {[string match $pattern $name]} {
    set by_name [expr {$by_name + $area}]
  }
  set delay [expr {$delay_cells ne "" && [string match $delay_cells [$master getName]]}]
  set used_hold [spare_used_hold $inst]
  if {!$excluded && ([string match $pattern $name] || $delay || $used_hold)} {
    set hold_area [expr {$hold_area + $area}]
    incr holds
  }
  if {[is_used_spare $inst]} {
    incr used
    incr used_holds $used_hold
  }
  if {$excluded && [string match $pattern $name]} {
    puts "hold_area: $level: note, $name matches both $pattern and the exclusion $exclude"
  }
}
if {$cells == 0} {
  puts "hold_area: $level: FAIL, no standard cells in $::env(HOLD_DB)"
  exit 1
}

# Judge the share
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_area: %s: %d of %d cells are hold cells (names %s%s%s), %.0f of %.0f um2, %.2f%% (limit under %g%%); by name alone %.2f%%" \
  $level $holds $cells $pattern [expr {$delay_cells ne "" ? ", delay cells $delay_cells" : ""}] \
  [expr {$exclude ne "" ? ", less $exclude" : ""}] $hold_area $cell_area $share $limit [expr {100.0 * $by_name / $cell_area}]]
puts [format "hold_area: %s: %d spare cells, %.0f um2, left out of both sums" $level $spares $spare_area]
if {$spare_used_file ne ""} {
  puts "hold_area: $level: $used used spares counted as cells, $used_holds of them buffers and delay cells counted as hold cells"
}
set summary [open $::env(HOLD_OUT) w]
puts $summary "level $level"
puts $summary "database $::env(HOLD_DB)"
puts $summary "pattern $pattern"
puts $summary "delay_cells {$delay_cells}"
puts $summary "exclude {$exclude}"
puts $summary [format "name_share_pct %.3f" [expr {100.0 * $by_name / $cell_area}]]
puts $summary "hold_cells $holds"
puts $summary [format "hold_area_um2 %.1f" $hold_area]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "hold_share_pct %.3f" $share]
puts $summary "spare_cells $spares"
puts $summary [format "spare_area_um2 %.1f" $spare_area]
if {$spare_used_file ne ""} {
  puts $summary "used_list $spare_used_file"
  puts $summary "used_cells $used"
  puts $summary "used_hold_cells $used_holds"
}
close $summary
if {$share >= $limit} {
  puts "hold_area: $level: FAIL, hold buffers take $share% of the cell area"
  exit 1
}
if {!$spares_pass} {
  puts "hold_area: $level: FAIL, the spares are not fully tied off or too few"
  exit 1
}
puts "hold_area: $level: pass"
