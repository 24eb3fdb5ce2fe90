# Slice clock tree and timing repair

set corners {slow fast}
source [file dirname [info script]]/load.tcl
read_db $results/place/crs_slice.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1}
set reports $results/cts

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most. Trees of the
# smallest buffers came out 3.1 ns deep, so the list starts at sg13g2_buf_4. Options of the tool's own, such as its
# skew bound, come in SLICE_CTS_OPTIONS.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 160 -apply_ndr none \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {*}$::env(SLICE_CTS_OPTIONS)
report_cts -out_file $reports/cts.rpt
report_clock_skew -digits 3 > $reports/skew.rpt

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Ask the banks for more hold than the registers
# The banks' hold times are long and their inputs come straight from registers, and sign-off reads less hold at
# their pins than this flow does. Raise the uncertainty at both bank clocks (A_CLK and the BIST port's A_BIST_CLK)
# by 0.1 ns, in the flow only, to keep about 0.1 ns at sign-off.
set bank_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_uncertainty -hold 0.15 $bank_clocks
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 0.05
unset_dont_use sg13g2_dlygate4sd*
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Legalize and join the new cells to the supplies
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

set stage cts
source [file dirname [info script]]/report.tcl

write_db $results/cts/crs_slice.odb
write_def $results/cts/crs_slice.def
