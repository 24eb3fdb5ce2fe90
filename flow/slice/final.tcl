# Slice fill and final database

set corners {slow fast}
source [file dirname [info script]]/load.tcl
read_db $results/route/crs_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set reports $results/final

# Fill the rows
# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check antennas once more
check_antennas -report_file $reports/antenna.rpt

# Save the database and DEF before extraction, which drops the router's patches
write_db $results/final/crs_slice.odb
write_def $results/final/crs_slice.def
write_verilog $results/final/crs_slice.v

# Time the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final/crs_slice.spef
foreach corner $corners {
  read_spef -corner $corner $results/final/crs_slice.spef
}
set stage final
source [file dirname [info script]]/report.tcl
