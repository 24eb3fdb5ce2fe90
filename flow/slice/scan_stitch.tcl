# Scan chain stitching

# Order the scan flip-flops in bands from north to south, each band west to east
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -decreasing -index 2 $flops]

# Find the flip-flops that only the core clock reaches
# With test_mode free the ring registers see clk through their clock mux, so they are taken out by ring_clk.
set ring_registers {}
foreach cell [all_registers -clock ring_clk -edge_triggered] {
  dict set ring_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set core_registers {}
foreach cell [all_registers -clock clk -edge_triggered] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $ring_registers $name]} {
    dict set core_registers $name 1
  }
}
set chains [llength [get_ports scan_in*]]
set count [llength $flops]
if {$chains == 0 || $count < $chains} {
  error "scan stitch: $count flip-flops for $chains chains"
}

# Stitch each band into one chain
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lsort -integer -index 1 [lrange $flops $first $last]]
  set order [lmap entry $band {lindex $entry 0}]

  # End no chain on a synchronizer's first stage, whose output may still be settling.
  set tail [llength $order]
  while {[string match *first_stage* [[lindex $order end] getName]]} {
    incr tail -1
    if {$tail < 1} {
      error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $tail-1 $tail-1] [list [lindex $order $tail-1]]]
  }

  # Start every chain at a core flip-flop
  # A head on ring_clk takes scan_in's core budget into the one-period bound between the clocks, which it misses
  # in func. The first core flip-flop of the band moves to the front, ahead of the ring registers before it.
  set head 0
  while {$head < [llength $order] && (![dict exists $core_registers [[lindex $order $head] getName]] ||
      [string match *first_stage* [[lindex $order $head] getName]])} {
    incr head
  }
  if {$head >= [llength $order] - 1} {
    error "scan stitch: chain $chain has no core flip-flop to start at"
  }
  if {$head > 0} {
    set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
  }

  # Join scan_in, each flip-flop's output to the next one's shift data pin, and the last output
  set from [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $from
    set output [$inst findITerm Q]
    set from [$output getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
      $output connect $from
    }
  }

  # Feed scan_out through the port buffer that held it low
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set port_buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set input [$port_buffer findITerm A]
  set tie_net [$input getNet]
  $input connect $from
  $port_buffer setDoNotTouch 1
  puts [format "scan stitch: chain %d, %d flip-flops, %s to %s, head moved by %d" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] $head]

  # Remove the tie cell once nothing reads it
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# Buffer the chain inputs, which had no load when the ports were buffered
# Keep these buffers and the scan_out ones out of the repairs, which otherwise remove a port buffer on a path that
# misses setup and leave the port straight on a flip-flop.
for {set chain 0} {$chain < $chains} {incr chain} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net scan_in\[$chain\] -buffer_name scan_in_port -net_name scan_in_buffered
  set port_buffer NULL
  foreach iterm [[[$block findBTerm scan_in\[$chain\]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    error "scan stitch: scan_in\[$chain\] has no buffer"
  }
  $port_buffer setDoNotTouch 1
}
