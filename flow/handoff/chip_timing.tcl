# Block timed by its model in a chip wrapper

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set mode $::env(CHIP_MODE)
set corner $::env(CHIP_CORNER)
set reports $::env(CHIP_REPORTS)
file mkdir $reports
foreach input [list $::env(CHIP_LEF) $::env(CHIP_LIB) $::env(CHIP_NETLIST) $::env(CHIP_SDC)] {
  if {![file exists $input]} {
    error "chip timing: $input is missing"
  }
}

# Read the block's abstract and model, and the cells that drive its pins
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(CHIP_LEF)
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $::env(CHIP_LIB)
puts "chip timing: $mode $corner, block from $::env(CHIP_LIB)"

# Link the wrapper, the block as one cell
read_verilog $::env(CHIP_NETLIST)
link_design crs_chip

# Read the block's constraints at its pins
# The model's checks hold the block's derates and its delay arcs none, so the constraints' derates stay in. The
# wrapper has no wires of its own.
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]

# Report the port groups
source [file join [file dirname [file normalize [info script]]] port_groups.tcl]
set prefix $reports/chip_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $prefix.paths
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $prefix.paths
write_port_groups $prefix.ports $mode
puts "chip timing: wrote $prefix.ports"
