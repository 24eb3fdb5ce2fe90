# Top placed timing

source [file join [file dirname [info script]] setup.tcl]

# Read the previous stage
read_db $::env(RESULTS_DIR)/place/crs_top.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# Report the slow corner in this mode
set mode $::env(SIGNOFF_MODE)
set report $::env(RESULTS_DIR)/place/timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: $mode wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
