# Top pins

# Name the bits of a bus
proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Write a stretch of an edge as the pin placer takes it
proc edge_span {from to} {
  format "%.2f-%.2f" $from $to
}

# Find each slice's x range
set slice_x {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend slice_x [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# Put the ring entry over slice 0 and the exit over slice 3
# The ring runs from the top node into slice 0 on its west edge and leaves
# slice 3 on its east edge, so each end sits above the slice it joins.
set ring_inputs [concat ring_in_valid [bus_bits ring_in_data 0 7]]
set ring_outputs [concat ring_out_valid [bus_bits ring_out_data 0 7]]
lassign [lindex $slice_x 0] west_from west_to
lassign [lindex $slice_x 3] east_from east_to
set_io_pin_constraint -pin_names $ring_inputs -region top:[edge_span $west_from [expr {$west_from + 200}]] -group -order
set_io_pin_constraint -pin_names $ring_outputs -region top:[edge_span [expr {$east_to - 200}] $east_to] -group -order

# Keep the north pins off the queue
# The queue stands against the north edge and blocks Metal1 to Metal4, so a
# pin above it could only be reached along the edge. The controls and the
# epoch pins stand west of it, the load pins east of it.
set queue_box [$queue getBBox]
set queue_west [ord::dbu_to_microns [$queue_box xMin]]
set queue_east [ord::dbu_to_microns [$queue_box xMax]]

# Put clocks, resets and test controls beside the queue, near the stagger
set controls {clk rst_n ring_clk ring_rst_n test_mode scan_en}
set_io_pin_constraint -pin_names $controls -region top:[edge_span [expr {$queue_west - 100}] [expr {$queue_west - 20}]] -group -order

# Put the epoch pins west of the controls and the load pins east of the queue
set epoch [concat epoch_strobe [bus_bits epoch_tag 0 7]]
set load [concat load_valid load_ready [bus_bits load_addr 0 13] [bus_bits load_data 0 31]]
set_io_pin_constraint -pin_names $epoch -region top:[edge_span [expr {$queue_west - 300}] [expr {$queue_west - 120}]] -group -order
set_io_pin_constraint -pin_names $load -region top:[edge_span [expr {$queue_east + 20}] [expr {$queue_east + 400}]] -group -order
set reserved_west [expr {$queue_west - 320}]
set reserved_east [expr {$queue_east + 420}]

# Put each slice's scan chains above that slice
# Each range starts 400 um into the slice, past the pins that the ring, epoch
# and load ports take, and runs for 600 um.
set chains_per_slice [expr {[llength [get_ports scan_in*]] / 4}]
for {set index 0} {$index < 4} {incr index} {
  lassign [lindex $slice_x $index] from to
  set start [expr {$from + 400}]
  if {$start < $reserved_east && $start + 600 > $reserved_west} {
    set start $reserved_east
  }
  set first [expr {$index * $chains_per_slice}]
  set last [expr {$first + $chains_per_slice - 1}]
  set scan [concat [bus_bits scan_in $first $last] [bus_bits scan_out $first $last]]
  set_io_pin_constraint -pin_names $scan -region top:[edge_span $start [expr {$start + 600}]] -group -order
}

# Put each slice's replicas below it, channel 0 west
# A channel's 16 data bits and its valid leave together, above the
# correlators that take them.
set channels_per_slice [expr {[llength [get_ports replica_valid*]] / 4}]
for {set index 0} {$index < 4} {incr index} {
  lassign [lindex $slice_x $index] from to
  set replicas {}
  for {set channel_index 0} {$channel_index < $channels_per_slice} {incr channel_index} {
    set channel_number [expr {$index * $channels_per_slice + $channel_index}]
    lappend replicas {*}[bus_bits replica_data [expr {16 * $channel_number}] [expr {16 * $channel_number + 15}]]
    lappend replicas "replica_valid\[$channel_number\]"
  }
  set_io_pin_constraint -pin_names $replicas -region bottom:[edge_span [expr {$from + 20}] [expr {$to - 20}]] -group -order
}

# Place the pins
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2
