# Top clock trees

source [file join [file dirname [info script]] scenes.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Give each slice's clock pin a driver of its own
# A slice's clock net has a single sink and would be left without a tree, so
# a buffer stands just north of each pin.
foreach slice [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "crs_slice"} continue
  $inst getName
}]] {
  lassign [[[$block findInst $slice] findITerm clk] getAvgXY] ok x y
  set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 10.0}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $slice/clk] -location $location \
    -buffer_name ${slice}_clock_pin -net_name ${slice}_clock_pin
}

# Keep the clock port's net as it is
# It feeds only the delay line and the stagger muxes through the port buffer,
# so no group carries a common delay ahead of the stagger.
foreach inst [$block getInsts] {
  if {[string match clk_port* [$inst getName]]} {
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
}

# Build the ring clock's tree to the slices in functional mode
# In the test modes ring_clk is held low and every ring flip-flop runs on its
# group's core clock.
set_mode func
foreach inst [$block getInsts] {
  if {[string match ring_clk_port* [$inst getName]]} {
    set ring_root [[[$inst findITerm X] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $ring_root -max_skew 0.1

# Build the core clock's trees in capture mode
# There every stagger mux takes the plain clock and the ring clock mux the
# top's clock, so one build balances the top's registers, the queue, the
# latches, the ring flip-flops and the slices' clock pins. The delay lines
# and muxes are kept as instantiated, so in shift each group's tree starts one
# step after the previous one.
set_mode capture
clock_tree_synthesis -max_skew 0.1
set_mode func
set_propagated_clock [all_clocks]

# Delay the later slices' clocks for the replica outputs
# A slice's registers sit its inner latency behind its pin. The alignment flip-flops take the slices'
# outputs with no hold cell only when each slice's registers take the edge a little after the top's,
# which delay cells on the slice's clock net give. In shift that delay narrows the stagger on the
# group's early side: slice 0 takes none, since slice 1 must then sit 1.2 ns after slice 0's latest
# register and 1.2 ns before the top's earliest, and one small cell centres slice 1 between them.
# Slices 2 and 3 follow the top and take the full delay.
set slice_clock_delays {u_slice1 sg13g2_dlygate4sd1_1 u_slice2 sg13g2_dlygate4sd3_1 u_slice3 sg13g2_dlygate4sd1_1}
foreach {slice cell} $slice_clock_delays {
  lassign [[[$block findInst $slice] findITerm clk] getAvgXY] ok x y
  set location [list [expr {[ord::dbu_to_microns $x] + 6.0}] [expr {[ord::dbu_to_microns $y] + 10.0}]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/clk] -location $location \
    -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
  set_dont_touch [get_cells ${slice}_clock_delay*]
}

# Clock the scan_in lockup flip-flops on an inverted tree of their own
# The scan ports count from the clock's edge at the pin. On the first group's tree the lockup elements
# were balanced against slice 0's inner latency, 1.9 ns after the pin at the fast corner and 4 ns at the
# slow one. They take a tree of their own behind an inverter at the top group's stagger mux, so they
# take scan_in half a period and two steps after the pin's edge, clear of both its setup and its hold.
# Behind the first group's mux they also counted into the shift mode's mean arrival only 1.5 ns after
# the falling edge at the slow corner, which pulled that mean 0.24 ns below the top's port registers.
set scan_root [[[$block findInst u_stagger.u_top_mux.u_mux] findITerm X] getNet]
set scan_clock [odb::dbNet_create $block scan_in_clock]
$scan_clock setSigType CLOCK
set left_nets {}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_in_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
  set pin [$inst findITerm CLK]
  lappend left_nets [[$pin getNet] getName]
  $pin disconnect
  $pin connect $scan_clock
}
lassign [[[$block findInst u_stagger.u_top_mux.u_mux] findITerm X] getAvgXY] ok x y
set root [odb::dbInst_create $block [$db findMaster sg13g2_inv_16] scan_in_clock_root]
[$root findITerm A] connect $scan_root
[$root findITerm Y] connect $scan_clock
$root setLocation $x [expr {$y - 4 * 3780}]
$root setPlacementStatus PLACED

# Take out the tree cells that the latches leave without a load
set removed 0
set nets [lsort -unique $left_nets]
while {[llength $nets]} {
  set next {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$input ne "NULL"} { lappend next [$input getName] }
    }
    odb::dbNet_destroy $net
  }
  set nets [lsort -unique $next]
}
puts "cts: scan_in lockup flip-flops on their own inverted clock, $removed cells of the first group's tree removed"
clock_tree_synthesis -clk_nets scan_in_clock -max_skew 0.1

# Move slice 0's latches and retiming flip-flops behind a delay cell
# They hang off the slice's own branch and took the edge about 0.3 ns before the slice's registers,
# which narrowed the stagger to the group before and pulled the shift mode's mean arrival down. The
# delay cell goes on every branch that leaves the path to the slice's pin. Slice 1's group takes none:
# on the slice's models from sign-off's extraction its latches and retiming flip-flops took the edge
# 0.07 to 0.24 ns after the slice's own registers at the fast corner even behind a buffer, and their
# latest came 1.135 ns before the top's earliest register, where the stagger asks 1.2.
foreach {slice delay_cell} {u_slice0 sg13g2_dlygate4sd1_1} {
  set pin_buffer [lindex [lmap inst [$block getInsts] {
    if {![string match ${slice}_clock_pin* [$inst getName]]} continue
    set inst
  }] 0]
  set root [[[$block findInst u_stagger.u_[string map {u_ {}} $slice]_mux.u_mux] findITerm X] getNet]
  set on_path [$pin_buffer getName]
  set net [[$pin_buffer findITerm A] getNet]
  set branches 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq $on_path || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
      string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"
    }]
    if {[llength $loads]} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $loads] \
        -buffer_name ${slice}_latch_delay_$branches -net_name ${slice}_latch_delay_$branches
      incr branches
    }
    if {$net eq $root} break
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
    set on_path [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  set_dont_touch [get_cells ${slice}_latch_delay_*]
  puts "cts: $slice latches and retiming flip-flops behind $branches cells $delay_cell"
}

# Hang the late scan-enable latch above its own tree cells
# The tree gave the latch a branch of its own, which closed it about 0.4 ns after the top's registers
# at the fast corner. scan_en counts from the clock's edge at the pin, so each tenth of a nanosecond there
# is hold delay on scan_en; on the branch above, the latch closes with the top's registers.
set latch_pin [[$block findInst u_late_scan_en_latch.u_cell] findITerm GATE_N]
set hoisted 0
while {1} {
  set net [$latch_pin getNet]
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
  if {[llength $loads] != 1 || [llength $drivers] != 1} break
  set driver [lindex $drivers 0]
  if {![string match clkbuf_* [$driver getName]]} break
  set above [[$driver findITerm A] getNet]
  $latch_pin disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $latch_pin connect $above
  incr hoisted
}
puts "cts: late scan-enable latch hung $hoisted tree cells higher, on [[$latch_pin getNet] getName]"

# Build the top's reset as a tree of its own
# Placement's repair strung the 2,300 loads of the reset pipeline's mux on a chain of buffers, 37 deep
# on the worst recovery path. The chain is taken out, the tree builder balances a tree from the mux as it
# does a clock's, and the tree is then kept as built, so that no later repair grows a chain on it.
set reset_root [[[$block findInst u_top_reset_pipe.u_test_mux] findITerm X] getNet]
set chain {}
set nets [list $reset_root]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend chain [$inst getName]
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set nets $next
}
if {[llength $chain]} {
  remove_buffers {*}$chain
}
set reset_loads [llength [lmap iterm [$reset_root getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
set_mode capture
clock_tree_synthesis -clk_nets [$reset_root getName] -max_skew 0.1 -no_timing
set_mode func
set tree_cells 0
set nets [list $reset_root]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set_dont_touch [get_nets [string map {\\ {}} [$net getName]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
      incr tree_cells
      lappend next [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
    }
  }
  set nets $next
}
puts "cts: reset tree of $tree_cells cells to $reset_loads loads, in place of [llength $chain] chain buffers"

# Time the ports against the trees
estimate_parasitics -placement
time_ports_against_trees

# Delay scan_en behind its port buffer to the later groups' edges
# scan_en counts from the clock's edge at the pin, while the top's registers and the late slices' latch
# take their edges up to two stagger steps and a tree later. Cells of the stagger's own kind, in a line
# behind the port buffer, hold it at every corner, since they scale as the stagger does. The line
# stops once scan_en meets hold at all three corners, or before it would leave less than 1 ns of setup.
proc scan_en_slack {scene side} {
  with_output_to_variable text [list report_checks -from [get_ports scan_en] -path_delay $side -scenes $scene \
    -format end -group_path_count 1]
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "cts: no $side path from scan_en in $scene"
  }
  return $slack
}
set port_buffer [lindex [lmap iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm getInst
}] 0]
set trunk [[$port_buffer findITerm X] getNet]
lassign [[$port_buffer findITerm X] getAvgXY] ok x y
set cells 0
while {1} {
  set hold [tcl::mathfunc::min {*}[lmap corner $corners { scan_en_slack shift_$corner min }]]
  set setup [scan_en_slack shift_slow max]
  if {$hold >= 0.05 || $setup < 1.0 || $cells >= 40} break
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$trunk getName] \
    -location [list [expr {[ord::dbu_to_microns $x] + 8.0 * ($cells % 10)}] [expr {[ord::dbu_to_microns $y] - 3.78 * (2 + $cells / 10)}]] \
    -buffer_name scan_en_delay_$cells -net_name scan_en_delay_$cells
  incr cells
  estimate_parasitics -placement
}
if {$cells} {
  set_dont_touch [get_cells scan_en_delay_*]
}
puts [format "cts: %d delay cells on scan_en, hold slack %.3f ns, setup slack %.3f ns at the slow corner" $cells $hold $setup]
report_scenes cts

# Repair slew, load and fanout behind the trees
# The scenes of all modes are in view, so nets held still by case analysis
# in one mode are repaired for the modes in which they switch.
repair_design -max_wire_length 500
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold, with every corner in every mode
# Setup keeps 0.3 ns in hand, about what sign-off's 12% more wire capacitance at the slow corner and the
# hold recovery took from the worst paths of the first layouts. Hold is repaired here without margin;
# the margin is kept for the repair on extracted wires after routing. Left to the routed repair alone, hold took as
# many cells and cost the functional setup 0.7 ns.
repair_timing -setup -setup_margin 0.3 -skip_pin_swap
detailed_placement
estimate_parasitics -placement

# Leave the ports' hold to the repair on extracted wires
# Their budgets count from the register nearest the mean, which moves by a few tenths of a nanosecond
# from the placement's estimates to the routed trees, and delay cells added here for the replica
# outputs and the load inputs stayed where the routed layout did not need them. The exceptions live
# in this session only; the routing stage reads the constraints afresh.
foreach mode $modes {
  set_mode $mode
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
}
set_mode func
repair_timing -hold -hold_margin 0.0
detailed_placement
estimate_parasitics -placement
report_scenes repaired
check_placement -verbose

# Save the trees
set out $::env(RESULTS_DIR)/cts
file mkdir $out
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
