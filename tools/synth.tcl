# Synthesis of one level

lassign $argv top file_list out_dir
set boxes [lrange $argv 3 end]
if {$top eq "" || $file_list eq "" || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl TOP FILE_LIST OUT_DIR \[BLACK_BOX ...\]"
}
set root [file normalize [file dirname [info script]]/..]
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, memories last
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology for wire estimates
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Leave scan twins and hold cells to later steps
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep registers as written, for the register-level checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
  lappend sources [file normalize $line]
}
close $list
set options [list -top $top]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# Read the constraints in the flow mode
# A derivative grade names its own constraints folder in SYNTH_SDC_DIR.
set sdc_dir $root/constraints
if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
  set sdc_dir [file normalize $::env(SYNTH_SDC_DIR)]
}
read_sdc -read_dir /opt/signoff $sdc_dir/$top.sdc

# Keep every instantiated clock gate, also those held open
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ sg13g2_*lgcp_1}]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: $top, [llength $sources] sources, [llength $gates] clock gates kept"

synthesize
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_stat.txt
report_checks -path_count 5 > $out_dir/synth_checks.txt
write_netlist $out_dir/$top.v

# Count cells without the buffers that placement rebuilds
set counts [dict create cells 0 buffers 0 flops 0 macros 0 cell_area 0.0 macro_area 0.0]
set stat [open $out_dir/synth_stat.txt]
foreach line [split [read $stat] \n] {
  if {[scan $line "%d %f %s" count area name] != 3 || $name eq "cells"} continue
  if {[string match RM_* $name]} {
    dict incr counts macros $count
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict incr counts cells $count
  dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
  if {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers $count
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    dict incr counts flops $count
  }
}
close $stat
set summary [open $out_dir/synth_counts.txt w]
dict for {key value} $counts {
  puts $summary "$key $value"
}
close $summary
puts [format "synth: %s: %d cells (%d without buffers), %d flip-flops, %d macros, cell area %.0f um2, macro area %.0f um2" \
  $top [dict get $counts cells] [expr {[dict get $counts cells] - [dict get $counts buffers]}] [dict get $counts flops] \
  [dict get $counts macros] [dict get $counts cell_area] [dict get $counts macro_area]]
