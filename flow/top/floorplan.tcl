# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist and constraints
read_verilog $::env(TOP_NETLIST)
link_design crs_top
read_sdc $::env(TOP_SDC)

# Find the slices and the queue
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crs_slice"} {
    dict set slices [$inst getName] $inst
  }
}
set slices [lmap name [lsort -dictionary [dict keys $slices]] { dict get $slices $name }]
if {[llength $slices] != 4} {
  error "floorplan: found [llength $slices] slices, not 4"
}
set queue [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_macro} continue
  set inst
}] 0]
if {$queue eq ""} {
  error "floorplan: no $queue_macro instance"
}

# Size the block from the slice
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set queue_height [ord::dbu_to_microns [[$queue getMaster] getHeight]]
set channel 30.0
set side_margin 20.0
set south_strip 40.0
set north_strip 200.0
set site_width 0.48
set slice_pitch [expr {ceil(($slice_width + $channel) / $site_width) * $site_width}]
set first_slice_x [expr {ceil($side_margin / $site_width) * $site_width}]
set die_width [expr {2 * $first_slice_x + 3 * $slice_pitch + $slice_width}]
set die_height [expr {$south_strip + $slice_height + $north_strip}]
puts [format "floorplan: die %.2f x %.2f um, slice %.2f x %.2f um" $die_width $die_height $slice_width $slice_height]

# Make the die and rows
set core_margin 3.78
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Make tracks on the cells' grid
# The platform's tracks miss the cells' grid, and routing on it is slow.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the slices in a row, slice 0 west
# The slice pitch is rounded up to whole sites, so every channel is equal.
set x $first_slice_x
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $x $south_strip] -orientation R0 -exact
  set x [expr {$x + $slice_pitch}]
}

# Place the queue against the north edge, pins facing south
set queue_width [ord::dbu_to_microns [[$queue getMaster] getWidth]]
set queue_x [expr {round(($die_width - $queue_width) / 2.0 / $site_width) * $site_width}]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set queue_y [expr {floor(($core_top - $queue_height) / 0.005) * 0.005}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0
foreach inst [concat $slices [list $queue]] {
  $inst setPlacementStatus FIRM
}

# Cut the rows around the macros
# Half a channel of halo leaves no rows between the slices, which keep the
# channels free for the ring hops and the supply.
set halo_x [expr {$channel / 2.0}]
set halo_y 3.78
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# Swap the flip-flops for their scan twins
# Do it before the power grid is built, on which the stock swap command is
# known to crash.
source [file join [file dirname [info script]] scan_swap.tcl]

# Place the pins and build the grid
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# Save the floorplan
set out $::env(RESULTS_DIR)/floorplan
file mkdir $out
write_db $out/crs_top.odb
write_def $out/crs_top.def
report_design_area
