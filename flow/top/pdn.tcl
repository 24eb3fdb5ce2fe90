# Top power grid

# Join the supply pins
# The SRAM's array supply VDDARRAY! has no rail of its own and joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the TopMetal2 pairs over the height
# The first pair lies on the south edge and the last on the north edge, where
# the supply taps land.
# Straps of 24 um with 2 um between them (61% of TopMetal2, under the kit's
# 70%; no width limit on the layer) put the south pair's VDD strap over the
# south ends of the slices' VDD pins as well as over the strip's TopMetal1, so
# VDD reaches each slice along its whole width and not through the three
# channel pairs alone. With 12 um straps the shift drop was 2.27% on VDD.
set core_box [$block getCoreArea]
set core_height [ord::dbu_to_microns [$core_box dy]]
set strap_width 24.0
set strap_gap 2.0
set strap_edge 2.0
set strap_pairs 13
set pair_height [expr {2 * $strap_width + $strap_gap}]
set strap_pitch [expr {($core_height - 2 * $strap_edge - $pair_height) / ($strap_pairs - 1)}]
set strap_pitch [expr {floor($strap_pitch / 0.01) * 0.01}]

# Keep the top's TopMetal1 straps out of the slices
# TopMetal1 over a slice belongs to the slice's own straps, which are its
# supply pins. A routing obstruction over each slice makes the core grid stop
# at the slice's edge.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach slice $slices {
  set box [$slice getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Run a TopMetal1 pair down each slice channel
# These are the only vertical metal between the strips and the slice rows, so
# they carry the taps' current from the long edges to the TopMetal2 straps
# over the slices.
# The pair is centred in the channel. Set off by the core's margin it stood a
# micron from slice 0, and the VSS strap was cut along the whole slice by its
# spacing to the TopMetal1 obstruction, which left the north strip's VSS apart.
set channel_strap_width 8.0
set channel_strap_gap 4.0
set channel_middle [expr {([ord::dbu_to_microns [[[lindex $slices 0] getBBox] xMax]] + \
  [ord::dbu_to_microns [[[lindex $slices 1] getBBox] xMin]]) / 2.0}]
set channel_offset [expr {$channel_middle - $channel_strap_width - $channel_strap_gap / 2.0}]

# Build the core grid
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
# Strip straps of 4.4 um carry the strips' own current to their TopMetal2 pairs
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 4.4 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_gap -pitch $slice_pitch -offset $channel_offset
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset [expr {$strap_edge + $strap_width / 2.0}]
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# Join the slices' TopMetal1 supply pins from TopMetal2
define_pdn_grid -macro -name slice_grid -cells crs_slice -grid_over_pg_pins
add_pdn_connect -grid slice_grid -layers {TopMetal1 TopMetal2}

# Cross the queue's Metal4 supply pins with Metal5
define_pdn_grid -macro -name queue_grid -cells $queue_macro -grid_over_boundary
add_pdn_stripe -grid queue_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid queue_grid -layers {Metal4 Metal5}
add_pdn_connect -grid queue_grid -layers {Metal5 TopMetal1}

pdngen
