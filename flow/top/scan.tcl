# Top scan stitching

source [file join [file dirname [info script]] setup.tcl]

# Read the placement
read_db $::env(RESULTS_DIR)/place/crs_top.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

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

# Split the late scan enable into a branch for each stretch of a strip
# The latch drives the enable of some 2,300 flip-flops and the late slices' pins across the whole block.
# Repair alone built that net up to 26 buffers deep, 8.6 ns at the slow corner against the 8 ns that shift
# leaves behind the latch. A buffer at the centre of each 1 mm of each strip, fed by one trunk buffer a
# strip, leaves repair only local trees. The buffers that placement put on the net go first.
set block [ord::get_db_block]
set enable_net [[[$block findInst u_late_scan_en_latch.u_cell] findITerm Q] getNet]
set tree {}
set queue [list $enable_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend tree [$inst getName]
    lappend queue [[$inst findITerm X] getNet]
  }
}
if {[llength $tree]} {
  remove_buffers {*}$tree
}
set regions [dict create]
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] ok x y
  set strip [expr {$y < [[$block getDieArea] yMax] / 2 ? "south" : "north"}]
  dict lappend regions [list $strip [expr {$x / 1000000}]] $iterm
}
set branches [dict create]
dict for {key iterms} $regions {
  lassign $key strip stretch
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]]
  set pins [lmap iterm $iterms { string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] -location $location \
    -buffer_name scan_enable_${strip}_$stretch -net_name scan_enable_${strip}_$stretch
  dict lappend branches $strip [list scan_enable_${strip}_$stretch/A {*}$location]
}
lassign [[[$block findInst u_late_scan_en_latch.u_cell] findITerm Q] getAvgXY] ok latch_x latch_y
dict for {strip entries} $branches {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry pin x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {([ord::dbu_to_microns $latch_x] + $sum_x / [llength $entries]) / 2}] \
    [expr {([ord::dbu_to_microns $latch_y] + $sum_y / [llength $entries]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [lmap entry $entries { lindex $entry 0 }]] \
    -location $location -buffer_name scan_enable_$strip -net_name scan_enable_$strip
}
puts "scan: late scan enable's [llength $tree] buffers taken out, split into [dict size $regions] branches on [dict size $branches] trunks"

estimate_parasitics -placement
repair_design
detailed_placement

# Add the spare clusters on the top group's clock, off the chains, once the cells are legal
set spare_clock [[[[ord::get_db_block] findInst u_stagger.u_top_mux.u_mux] findITerm X] getNet]
set spare_copies 1
# A cluster's gates stand up to 11.3 um from its site (release run d: the exclusive-OR of the cluster at
# 7,841.1 by 1,022.5 um, packed at its west end), and a cell between two row points up to 5 um from the
# nearer, so a planning radius of 182 um, less the 2 um bins, keeps every gate type within 196.3 um of
# every row point and cell.
set spare_gate_radius 182
set spare_register_radius 396
# The tree, the long-wire repeaters and repair add cells after this plan, anywhere along a route, so every
# row point of the strips is a target: a scan repeater (rebuffer11142 at 6,893.8 by 1,031.9 um) stood
# 144 um from the nearest cell placed here, beyond a reach of 100 um, and read 201 to 211 um to seven gate
# types in the final layout. Covering every row point costs one site more (65 against 64).
set spare_row_reach 10000
set spare_row_ends 1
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
