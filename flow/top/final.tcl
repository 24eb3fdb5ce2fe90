# Top fill, final layout and timing

source [file join [file dirname [info script]] scenes.tcl]
set out $::env(RESULTS_DIR)/final
file mkdir $out

# Fill the rows with plain filler cells
# Decap cells break the kit's Metal1 spacing rule, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Save the final layout
write_db $out/crs_top.odb
write_def $out/crs_top.def
write_verilog $out/crs_top.v

# Report timing on extracted wires in every scene
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_scenes final
foreach scene {func_slow shift_slow capture_slow} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 3 > $out/setup_$scene.rpt
}
foreach scene {func_fast shift_fast capture_fast func_slow shift_slow} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 3 > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# Write the summary last, as it marks the stage done
set summary [open $out/summary.rpt w]
foreach scene [sta::scenes] {
  set values {}
  foreach side {max min} {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  puts $summary [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" [$scene name] {*}$values]
}
close $summary
report_design_area
