# Slice placement

source [file dirname [info script]]/load.tcl
read_db $results/floorplan/crs_slice.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1}

# Buffer the ports
buffer_ports -inputs -outputs

# Keep the core reset's port buffer out of the repairs
# The repairs otherwise remove it to speed the reset into the ring clock's release synchronizer, and leave the
# port straight on that flip-flop.
set reset_buffer NULL
foreach iterm [[[[ord::get_db_block] findBTerm rst_n] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set reset_buffer [$iterm getInst]
  }
}
if {$reset_buffer eq "NULL" || ![string match sg13g2_buf_* [[$reset_buffer getMaster] getName]]} {
  error "place: rst_n has no port buffer"
}
$reset_buffer setDoNotTouch 1

# Place for timing and routability
# With timing alone, the cells under bank 2's read word left one gcell edge a track over its capacity in global
# route once the channels' requests took the edge reset.
global_placement -timing_driven -routability_driven -density 0.55

# Stitch the scan chains by place
source [file dirname [info script]]/scan_stitch.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Add the spare clusters on the slice's clock, off the chains, once the cells are legal
# Each cluster holds two of every gate and full ones four flip-flops, which comes to about 2% of the cells.
set spare_clock [[[ord::get_db_block] findBTerm clk] getNet]
set spare_copies 2
set spare_gate_radius 190
set spare_register_radius 392
set spare_row_reach 20
set spare_out $results/place
source [file dirname [info script]]/../spares.tcl

# Legalize the clusters
detailed_placement
check_placement
report_design_area

# Join the new cells to the supplies and check the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/place/crs_slice.odb
write_def $results/place/crs_slice.def
