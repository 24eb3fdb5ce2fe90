# Hold slack at each hold cell, one mode and corner

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set mode $::env(TABLE_MODE)
set corner $::env(TABLE_CORNER)
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set queue_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set slice_view [string map [list _slow.lib _$corner.lib] $::env(SLICE_LIB)]
foreach input [list $::env(STAGE_DB) $::env(TABLE_SPEF) $slice_view] {
  if {![file exists $input]} {
    error "hold slack table: $input is missing"
  }
}
puts "hold slack table: $mode mode, $corner corner, [file tail $::env(TABLE_SPEF)]"

# Read the layout at one corner alone, as sign-off does
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $platform/lib/${queue_macro}_$queue_suffix.lib
read_liberty $slice_view
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Time the mode on sign-off's wires, its budgets counted from the mean arrival
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(TOP_SDC)
read_spef $::env(TABLE_SPEF)

# Write each hold cell's worst hold slack and its least delay
# Hold cells are those that the hold-area count takes: hold* and every delay cell outside the stagger.
set table [open $::env(TABLE_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_stagger.* $name]} continue
  if {![string match hold* $name] && ![string match sg13g2_dly* $master]} continue
  set output [get_pins $name/X]
  set slack [get_property $output slack_min]
  set delay inf
  foreach edge [get_timing_edges -from [get_pins $name/A] -to $output] {
    foreach kind {delay_min_rise delay_min_fall} {
      set value [get_property $edge $kind]
      if {[string is double -strict $value]} {
        set delay [expr {min($delay, $value)}]
      }
    }
  }
  if {$delay == inf} {
    error "hold slack table: no delay through $name"
  }
  puts $table "$name $master $slack $delay"
  incr count
}

# Write the endpoints short of the hold floor, with their setup slack
set floor $::env(TABLE_HOLD_FLOOR)
with_output_to_variable text [list report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $floor -format end -digits 4]
set short 0
foreach line [split $text \n] {
  if {![regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin kind slack]} continue
  if {$kind in {input output}} {
    puts $table "port $pin $slack -"
  } else {
    puts $table "endpoint $pin $slack [get_property [get_pins $pin] slack_max]"
  }
  incr short
}
close $table
puts "hold slack table: $count hold cells and $short endpoints under $floor ns written to $::env(TABLE_OUT)"
