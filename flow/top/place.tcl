# Top placement

source [file join [file dirname [info script]] setup.tcl]

# Read the previous stage
read_db $::env(RESULTS_DIR)/floorplan/crs_top.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Spread the logic over the strips
# The strips are mostly empty, so a low target density keeps each unit
# together near the pins and slice edges that it serves.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Repair setup ahead of the tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Save the placement
set out $::env(RESULTS_DIR)/place
file mkdir $out
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
