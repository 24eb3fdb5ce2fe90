# Placed slice timing in one mode

source [file dirname [info script]]/load.tcl
read_db $results/place/crs_slice.odb
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement
set reports $results/place

check_setup -verbose > $reports/check_setup_$mode.rpt

# Stop on an unconstrained endpoint, an unclocked register or a loop
set setup_report [open $reports/check_setup_$mode.rpt]
set setup_findings [string trim [read $setup_report]]
close $setup_report
if {$setup_findings ne ""} {
  error "timing: $mode: check_setup reports problems, see $reports/check_setup_$mode.rpt"
}

# Sort the near-failing registers by what their time goes to
# The tool's own report for this stands in a hook, so the script keeps to OpenROAD's commands.
set counts {}
if {[info exists ::env(TIMING_HOOK)]} {
  source $::env(TIMING_HOOK)
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/paths_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/paths_$mode.rpt
puts [format "timing: %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Write the summary last, as it marks the step done
set summary [open $reports/timing_$mode.rpt w]
puts $summary "mode $mode"
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary "near_failing $counts"
close $summary
