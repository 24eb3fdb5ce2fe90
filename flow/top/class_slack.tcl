# Worst setup and hold slack of the top's endpoint classes, in one mode and corner, on sign-off's extraction

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set mode $::env(SIGNOFF_MODE)
set corner $::env(CLASS_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set queue_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Read one corner alone, with the slice models of that corner and the sign-off run's wires
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $platform/lib/${queue_macro}_$queue_suffix.lib
read_liberty [string map [list _slow.lib _$corner.lib] $::env(SLICE_LIB)]
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set spef $::env(CLASS_SPEFS)/$suffix.spef
if {![file exists $spef]} {
  error "class slack: $spef is missing"
}
read_spef $spef

# Classes by instance name; each must hold endpoints
set classes {
  queue             {u_queue.*}
  queue_level       {u_queue.level_q* u_queue.stored* u_queue.read_pointer* u_queue.write_pointer*}
  queue_sram_pins   {u_queue.u_sram.u_macro}
  load_path         {u_load_path.*}
  load_path_far     {u_load_path.far_*}
  dispatcher        {u_dispatcher.*}
  dispatcher_far    {u_dispatcher.far_*}
  epoch_pipe        {u_epoch_pipe.*}
  output_align      {u_output_align.*}
  top_ring          {u_top_ring.*}
  bist_ctrl         {u_bist_ctrl.*}
}
# Setup is read at the functional data pins (the scan data and enable pins, which shift times, and the clock
# and reset pins left out), hold at every input pin but the clock
proc class_pins {cells skipped} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $skipped} {
      lappend pins $pin
    }
  }
  return $pins
}
set out [open $::env(CLASS_OUT) w]
puts $out [format "%-18s %10s %10s  %s" class setup_ns hold_ns "worst setup path"]
foreach {name patterns} $classes {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_cells -quiet $pattern]]
  }
  if {![llength $cells]} {
    error "class slack: class $name matches no cell"
  }
  set row {}
  foreach delay {max min} skipped {{SCD SCE CLK RESET_B GATE A_CLK} {CLK GATE A_CLK}} {
    set pins [class_pins $cells $skipped]
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "class slack: class $name has no $delay path"
    }
    set path [lindex $paths 0]
    lappend row [get_property $path slack]
    if {$delay eq "max"} {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out [format "%-18s %10.3f %10.3f  %s to %s" $name {*}$row $from $to]
}
close $out
puts "class slack: wrote $::env(CLASS_OUT)"
