# Slice setup endpoints on the routed layout, one mode a session

set corners slow
source [file join [file dirname [info script]] .. slice load.tcl]
source [file join [file dirname [info script]] endpoints.tcl]
set mode $::env(SIGNOFF_MODE)
set out $::env(ENDPOINTS_DIR)
file mkdir $out

# Time the final layout on the flow's own extraction
read_db $results/final/crs_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/final/crs_slice.spef

write_setup_endpoints "" $out/endpoints_${mode}_slow.tsv
write_worst_paths "" $out/paths_${mode}_slow.rpt 200
