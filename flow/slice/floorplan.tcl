# Slice floorplan

source [file dirname [info script]]/load.tcl
read_verilog $results/synth/crs_slice.v
link_design crs_slice
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Measure the netlist with every flip-flop as its scan twin
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the utilization target
# The width follows the bank row; the height gives cells and banks 53% of the core.
set bank [$db findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $micron}]
set bank_height [expr {double([$bank getHeight]) / $micron}]
set bank_gap 30.0
set bank_count 4
set end_gap 15.0
set site_width 0.48
set row_height 3.78
set core_left 6.72
set core_bottom 7.56
set utilization 0.53
set bank_row [expr {$bank_count * $bank_width + ($bank_count - 1) * $bank_gap}]

# Shape the slice so that four of them make an 8:1 block
# The block is four slices and three 30.24 um channels wide, plus 20.16 um a side, and one slice plus 190 um of
# north and south strips tall; with the slice's area fixed this is a quadratic in its height.
set block_aspect 8.0
set block_strips 190.0
set block_sides [expr {3 * 30.24 + 2 * 20.16}]
set slice_area [expr {($cell_area + $macro_area) / $utilization}]
set quadratic_b [expr {$block_aspect * $block_strips - $block_sides}]
set slice_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b + 16.0 * $block_aspect * $slice_area)) / (2.0 * $block_aspect)}]
set slice_width [expr {max($slice_area / $slice_height, $bank_row + 2 * $end_gap)}]
set sites [expr {int(ceil($slice_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height))}]

# Keep the outline frozen at RTL freeze
# Integration reserves 1,933.92 x 805.14 um for each slice (4,001 sites by 209 rows), sized as above from the
# netlist at the freeze. Later netlists keep that outline, and the size that they alone would ask for is reported.
set frozen_sites 4001
set frozen_rows 209
puts [format "floorplan: the netlist asks for %d sites by %d rows at %.0f%%, the frozen outline has %d by %d" \
  $sites $rows [expr {100 * $utilization}] $frozen_sites $frozen_rows]
set core_width [expr {$frozen_sites * $site_width}]
set rows $frozen_rows
set core_height [expr {$rows * $row_height}]
# Keep the core on the sites' and rows' grid, which the tracks below share.
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "floorplan: cells %.0f um2, banks %.0f um2, core %.2f x %.2f um, %d rows, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-Metal5

# Swap flip-flops for scan twins
# Do it before the power grid is built, on which the stock swap command is known to crash.
source [file dirname [info script]]/scan_swap.tcl

# Place the banks along the north edge
# R0 faces the banks' pins south to the crossbar and arbiters.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != $bank_count} {
  error "floorplan: found [llength $banks] instances of $bank_master, not $bank_count"
}
# Start the banks on a row edge, up to one row under the core's top.
set bank_bottom [expr {$core_bottom + floor(($core_height - $bank_height) / $row_height) * $row_height}]
# Center the row, so the west and east openings take the wider north interfaces
set bank_row_left [expr {$core_left + floor(($core_width - $bank_row) / 2.0 / $site_width) * $site_width}]
set index 0
foreach name $banks {
  set x [expr {$bank_row_left + $index * ($bank_width + $bank_gap)}]
  place_macro -macro_name $name -location [list $x $bank_bottom] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: bank %s at %.2f %.2f R0" $name $x $bank_bottom]
  incr index
}

# Keep cells out of the bank strip
# Rows end half a gap beside each bank, so the gaps stay free for the north ports' wires, and a channel
# below the banks serves their pins.
# The channel is three rows.
set bank_channel [expr {3 * $row_height}]
cut_rows -halo_width_x [expr {$bank_gap / 2}] -halo_width_y $bank_channel

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pdn.tcl

write_db $results/floorplan/crs_slice.odb
write_def $results/floorplan/crs_slice.def
