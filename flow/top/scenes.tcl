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
set modes {func shift capture}
proc read_mode_constraints {} {
  foreach mode $::modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(TOP_SDC)
  }
  unset ::SIGNOFF_MODE
  set_mode func
}
set ::clock_tree_built 0
read_mode_constraints
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
  }
}
set_mode func

# Name each mode's reference register for the port budgets
# Behind the tree the budgets count from the register nearest the mean arrival of clk. With every mode
# loaded, the sign-off's helper ranks registers over the scenes of all modes, and it named a ring
# flip-flop that clk reaches only in the test modes: the functional budgets then counted from the
# clock's edge, 2 to 4 ns early, and hold repair padded every input. Each mode takes the register
# nearest the mean over its own two scenes instead, as the sign-off finds it with one mode loaded.
proc name_core_references {} {
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} continue
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      set times {}
      foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene ${mode}_$corner -digits 6 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          lappend times [expr {($early + $late) / 2}]
        }
      }
      if {[llength $times] == 2} { dict set arrivals [get_full_name $pin] $times }
    }
    if {![dict size $arrivals]} { error "scenes: clk reaches no register in mode $mode" }
    set means {}
    foreach corner {0 1} {
      lappend means [expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] { lindex $times $corner }]] / [dict size $arrivals]}]
    }
    set ranked [lmap {pin times} $arrivals {
      list [expr {max(abs([lindex $times 0] - [lindex $means 0]), abs([lindex $times 1] - [lindex $means 1]))}] $pin
    }]
    set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    set ::core_reference_pin($mode) [lindex $best 1]
    puts [format "scenes: %s budgets count from %s, %.3f ns from the mean (slow %.3f, fast %.3f ns)" $mode \
      [lindex $best 1] [lindex $best 0] {*}$means]
  }
  set_mode func
}

# Time the ports against the trees once they are built
proc time_ports_against_trees {} {
  set ::clock_tree_built 1
  name_core_references
  read_mode_constraints
}
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  time_ports_against_trees
}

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
