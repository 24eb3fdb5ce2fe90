# Slice stage figures

# Write the slack of each corner, the areas and the hold buffers' share
# A stage sets stage and reports before it sources this file. Hold repair names its buffers hold*.
set summary [open $reports/summary.rpt w]
puts $summary "stage $stage"
foreach corner [sta::corners] {
  set name [$corner name]
  set setup_wns [worst_slack -max -corner $name]
  set hold_wns [worst_slack -min -corner $name]
  set setup_tns [total_negative_slack -max -corner $name]
  set hold_tns [total_negative_slack -min -corner $name]
  puts $summary [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" \
    $name $setup_wns $setup_tns $hold_wns $hold_tns]
  puts [format "%s: %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
    $stage $name $setup_wns $setup_tns $hold_wns $hold_tns]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
if {[info exists overflow]} {
  puts $summary "overflow_edges $overflow"
}
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "hold_buffer_area_um2 %.0f" $hold_area]
puts $summary [format "hold_buffer_share_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts [format "%s: cell area %.0f um2, hold buffers %.0f um2 (%.2f%%)" $stage $cell_area $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
