# Top scan stitching

source [file join [file dirname [info script]] setup.tcl]

# Read the placement
read_db $::env(RESULTS_DIR)/place/crs_top.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Stitch the chains by place
set out $::env(RESULTS_DIR)/scan
file mkdir $out
set ::env(CHAIN_REPORT) $out/chains.rpt
source [file join [file dirname [info script]] scan_stitch.tcl]

# Join the new cells to the supplies
global_connect

# Repair the chain wires and the test controls, and legalize
# The functional constraints hold test_mode and scan_en still, and repair
# leaves a constant net alone, so their case analysis is lifted here and their
# long nets get buffer trees like any other.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_late_scan_en_latch.u_cell/Q]
estimate_parasitics -placement
repair_design
detailed_placement

# Add the spare clusters on the top group's clock, off the chains, once the cells are legal
set spare_clock [[[[ord::get_db_block] findInst u_stagger.u_top_mux.u_mux] findITerm X] getNet]
set spare_copies 1
set spare_gate_radius 190
set spare_register_radius 396
# Repair adds buffers up to about 100 um from the cells that stand here, in rows that are empty now.
set spare_row_reach 100
set spare_out $out
source [file join [file dirname [info script]] .. spares.tcl]

# Legalize the clusters
detailed_placement
global_connect
check_placement -verbose

# Save the stitched placement
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
