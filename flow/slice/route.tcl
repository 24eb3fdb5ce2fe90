# Slice detailed route

set corners {slow fast}
source [file dirname [info script]]/load.tcl
read_db $results/grt/crs_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}
set reports $results/route

# Keep to the global route stage's routes, which the database holds
set_routing_layers -signal Metal2-Metal5

# Protect the gates of long nets
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_connect

# Route
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# Save the route before extraction, which drops the router's patches
write_db $results/route/crs_slice.odb
write_def $results/route/crs_slice.def

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route/crs_slice.spef
foreach corner $corners {
  read_spef -corner $corner $results/route/crs_slice.spef
}
set stage route
source [file dirname [info script]]/report.tcl
