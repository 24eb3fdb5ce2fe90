# Slice constraints of one mode

# Load every corner, so that the port budgets count from a register near the mean arrival at each of them
set corners {slow typ fast}
source [file dirname [info script]]/load.tcl
read_db $results/final/crs_slice.odb
read_spef $results/views/crs_slice_slow.spef

# Read the mode's constraints behind the built tree
set mode $::env(VIEW_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write them as plain SDC
# The drivers are written with the slow library's name, which a session at another corner lacks, so the name is
# dropped and each reader finds the cell in its own library.
set out $::env(VIEWS_DIR)/crs_slice
file mkdir $out
set sdc $out/crs_slice_$mode.sdc
write_sdc -digits 4 $sdc.raw
set raw [open $sdc.raw]
set text [regsub -all -line {^(set_driving_cell) -library \S+ } [read $raw] {\1 }]
close $raw
set written [open $sdc w]
puts -nonewline $written $text
close $written
file delete $sdc.raw
puts "mode_sdc: wrote $sdc"
