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
  puts [format "scan stitch: chain %d, %d flip-flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]

  # Remove the tie cell once nothing reads it
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# Buffer the chain inputs, which had no load when the ports were buffered
for {set chain 0} {$chain < $chains} {incr chain} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net scan_in\[$chain\] -buffer_name scan_in_port -net_name scan_in_buffered
}
