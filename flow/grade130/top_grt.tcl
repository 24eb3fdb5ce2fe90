# Top global route for the 130 MHz grade trial

source [file join [file dirname [info script]] .. top scenes.tcl]
source [file join [file dirname [info script]] endpoints.tcl]
set out $::env(RESULTS_DIR)/grt
file mkdir $out

# Route globally as the release flow does
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route

# Repair setup on the global routes, then route again
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_scenes repaired

# Write the endpoints and worst paths of the slow corner
foreach mode {func capture} {
  write_setup_endpoints ${mode}_slow $out/endpoints_${mode}_slow.tsv
  write_worst_paths ${mode}_slow $out/paths_${mode}_slow.rpt 200
}

write_db $out/crs_top.odb
write_def $out/crs_top.def
