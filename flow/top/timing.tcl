# Top timing in one mode and corner

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set mode $::env(SIGNOFF_MODE)
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "place"}]

# Read one corner alone, as sign-off does
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set queue_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $platform/lib/${queue_macro}_$queue_suffix.lib
set slice_view [string map [list _slow.lib _$corner.lib] $::env(SLICE_LIB)]
if {[file exists $slice_view]} {
  read_liberty $slice_view
}
read_db $::env(RESULTS_DIR)/$stage/crs_top.odb

# Time the placement on estimates, the routed layout on extracted wires
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
if {$stage eq "place"} {
  set_routing_layers -signal Metal2-Metal5
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
}

# Report the worst paths and the limits
set report $::env(RESULTS_DIR)/$stage/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "timing: %s %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
