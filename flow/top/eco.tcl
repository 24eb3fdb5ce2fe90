# Top ECO on the routed layout

# Three sign-off misses are mended in place, with unchanged cells locked and
# only the nets whose pins changed or moved routed again. Two sg13g2_buf_1
# drivers over their 300 fF limit at the slow corner become sg13g2_buf_2.
# u_slice0/ring_in_valid sits on the slice's west edge, where the channel has
# no rows, so its diode stands 290 um away and joins the Metal4 run only
# through Metal5: a buffer beside the diode now drives the pin. The late
# scan-enable latch opened 0.62 ns after the mean arrival in shift at the slow
# corner, below two buffers of its own; it now takes the branch above them.
# The names are those that the stages before this one give, at four threads.

source flow/top/scenes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(RESULTS_DIR)/eco
file mkdir $out

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set touched {}
set changed {}

# Resize the two drivers over their capacitance limit
foreach name {load_slew6042 rebuffer2054} {
  set inst [$block findInst $name]
  $inst swapMaster [$db findMaster sg13g2_buf_2]
  lappend changed $name
}

# Drive the slice's ring_in_valid from a buffer beside its diode
set diode [$block findInst antenna_slice_248]
lassign [$diode getLocation] dx dy
set old_net [[[$block findInst u_slice0] findITerm ring_in_valid] getNet]
lappend touched [$old_net getName]
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins u_slice0/ring_in_valid] \
  -location [list [expr {[ord::dbu_to_microns $dx] + 1.0}] [ord::dbu_to_microns $dy]] \
  -buffer_name u_slice0_ring_in_valid_drive -net_name u_slice0_ring_in_valid_pin
set drive [get_cells u_slice0_ring_in_valid_drive*]
set drive_name [get_full_name $drive]
set_dont_touch $drive
lappend changed $drive_name
lappend touched [[[[$block findInst u_slice0] findITerm ring_in_valid] getNet] getName]

# Hang the late scan-enable latch on the branch above its two own buffers
set latch_pin [[$block findInst u_late_scan_en_latch.u_cell] findITerm GATE_N]
set branch [$block findNet clknet_16_53__f__00827_]
$latch_pin disconnect
foreach name {clkbuf_leaf_315__00827_ clkbuf_17_1__f__00827_} {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  odb::dbInst_destroy $inst
}
$latch_pin connect $branch
lappend touched [$branch getName]

# Legalise the new and resized cells with every other cell locked
set status {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $changed} continue
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set status [$inst getName] PLACED; $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name s} $status { [$block findInst $name] setPlacementStatus $s }
global_connect
check_placement -verbose

# Route again every net whose pins changed or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now && $name ni $changed} continue
  puts "eco: moved or new [$inst getName] [[$inst getMaster] getName] $now"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "eco: reroute $name"
}
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set violations [check_antennas -report_file $out/antenna.rpt]
puts "eco: $violations antenna violations"
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  check_antennas -report_file $out/antenna.rpt
}

# Report timing, the limits and the latch's arrival against the mean
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_scenes eco
source /opt/signoff/sdc.tcl
set_mode shift
foreach scene {shift_slow shift_fast} {
  puts "eco: $scene mean clk arrival [mean_clock_arrival clk $scene]"
  puts "eco: $scene latch GATE_N [report_arrival -scene $scene -digits 4 u_late_scan_en_latch.u_cell/GATE_N]"
}
set_mode func
report_check_types -max_capacitance -max_slew -violators > $out/limits_eco.rpt
report_checks -through u_slice0/ring_in_valid -path_delay min -scenes func_fast -digits 3

write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
