# Slice global route

set corners {slow fast}
source [file dirname [info script]]/load.tcl
read_db $results/cts/crs_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}
set reports $results/grt

# Keep the banks' hold margin of the tree stage
set bank_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_uncertainty -hold 0.15 $bank_clocks

# Route on Metal2 to Metal5
# Metal2 loses most capacity, which keeps the pins' layer free and the detailed route short. Metal3 keeps 78%
# because the bank words cross the crossbar to every channel. At 50% the global route left a dozen edges over,
# at 70% one or two once the clock gates took the reset into their enable, and at 75% one, beside bank 2's read
# word, once the channels' requests took the edge reset. The detailed route of that layout at 78% was clean.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.22
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# Repair on the routes, then legalize and route the changed nets again
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
file delete -force $reports/congestion.rpt
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  # Drop the first route's congestion markers, which the incremental route would report again as its own.
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental
global_connect
source [file dirname [info script]]/overflow.tcl

# Stop here on overflow, so that the detailed route starts only from clean routes
if {$overflow > 0} {
  error "grt: $overflow gcell edges over capacity, listed in $reports/congestion.rpt"
}
estimate_parasitics -global_routing

set stage grt
source [file dirname [info script]]/report.tcl

write_db $results/grt/crs_slice.odb
write_def $results/grt/crs_slice.def
