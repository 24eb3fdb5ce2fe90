# Slice pins

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Find the openings of the north edge
# North wires enter between the banks and beside the row's ends, so each interface takes one opening.
set row_left $bank_row_left
set openings [list [list 0.0 $row_left]]
for {set gap 1} {$gap < $bank_count} {incr gap} {
  set left [expr {$row_left + $gap * $bank_width + ($gap - 1) * $bank_gap}]
  lappend openings [list $left [expr {$left + $bank_gap}]]
}
lappend openings [list [expr {$row_left + $bank_row}] $die_width]

# Clocks, resets, test controls and chain inputs
set_io_pin_constraint -region top:[join [lindex $openings 0] -] -pin_names [port_names {
  clk rst_n ring_clk ring_rst_n test_mode scan_en slice_index* scan_in*
}]

# Dispatch inputs
set_io_pin_constraint -region top:[join [lindex $openings 1] -] -pin_names [port_names {
  disp_valid disp_channel* disp_entry*
}]

# Dispatch credits, flush, clear, epoch and BIST
set_io_pin_constraint -region top:[join [lindex $openings 2] -] -pin_names [port_names {
  disp_release* flush clear epoch_strobe epoch_tag* bist_*
}]

# Code load
set_io_pin_constraint -region top:[join [lindex $openings 3] -] -pin_names [port_names {wr_*}]

# Chain outputs
set_io_pin_constraint -region top:[join [lindex $openings 4] -] -pin_names [port_names {scan_out*}]

# Replicas west to east by channel
set channels [llength [get_ports replica_valid*]]
set slot [expr {$core_width / $channels}]
for {set channel 0} {$channel < $channels} {incr channel} {
  set left [expr {$core_left + $channel * $slot + 2.0}]
  set right [expr {$left + $slot - 4.0}]
  set names [list replica_valid\[$channel\]]
  for {set bit [expr {16 * $channel}]} {$bit < 16 * ($channel + 1)} {incr bit} {
    lappend names replica_data\[$bit\]
  }
  set_io_pin_constraint -region bottom:$left-$right -pin_names $names
}

# Status
set_io_pin_constraint -region bottom:$core_right-$die_width -pin_names busy

# Ring from west to east
set_io_pin_constraint -region left:* -pin_names [port_names {ring_in_valid ring_in_data*}]
set_io_pin_constraint -region right:* -pin_names [port_names {ring_out_valid ring_out_data*}]

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 2
