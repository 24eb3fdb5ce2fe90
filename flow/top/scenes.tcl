# Top libraries, design and timing scenes

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist

# Read the technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)

# Read the slow and fast corners, with the slice's view of each
# The queue's fast view is the kit's only one, at -55 C.
set corner_libraries(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${queue_macro}_slow_1p08V_125C.lib \
  $::env(SLICE_LIB)]
set corner_libraries(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/${queue_macro}_fast_1p32V_m55C.lib \
  [string map {_slow.lib _fast.lib} $::env(SLICE_LIB)]]
foreach corner {slow fast} {
  foreach library $corner_libraries($corner) {
    read_liberty $library
  }
}

# Read the design as the last stage left it
read_db $::env(STAGE_DB)

# Read each mode's constraints and make a scene of each mode and corner
# Behind the clock tree the port budgets follow the trees' mean arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set modes {func shift capture}
foreach mode $modes {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode $::env(TOP_SDC)
}
unset ::SIGNOFF_MODE
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
  }
}
set_mode func

source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Report setup and hold of every scene
proc report_scenes {label} {
  foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%s: %-13s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f" $label [$scene name] {*}$values]
  }
}
