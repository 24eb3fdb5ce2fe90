# Top libraries, design and timing scenes

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist

# Read the technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$queue_macro.lef
read_lef $::env(SLICE_LEF)

# Read the slow, typical and fast corners, with the slice's view of each
# The queue's fast view is the kit's only one, at -55 C. The typical corner is timed too, because the
# stagger's delay cells and the clock buffers scale apart, and shift hold at the inputs was worst there.
set corner_libraries(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${queue_macro}_slow_1p08V_125C.lib \
  $::env(SLICE_LIB)]
set corner_libraries(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/${queue_macro}_fast_1p32V_m55C.lib \
  [string map {_slow.lib _fast.lib} $::env(SLICE_LIB)]]
set corner_libraries(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/${queue_macro}_typ_1p20V_25C.lib \
  [string map {_slow.lib _typ.lib} $::env(SLICE_LIB)]]
set corners {slow typ fast}
foreach corner $corners {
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

    # Keep every slew under 0.5 ns for the repairs
    # Sign-off reads the slow corner's wire capacitance 12% above this flow's extraction, and paths on
    # nets of about 300 fF with 1 ns slews, such as the BIST controller's broadcast, lost up to 0.55 ns
    # to it. The limit lives in the flow alone; sign-off holds the libraries' own.
    set_mode $mode
    set_max_transition 0.5 [current_design]

    # Keep more hold margin at the late scan-enable latch
    # Sign-off read its data pin's hold 0.14 ns below the routing stages' timer on the layouts of
    # releases 1.0 and 1.1, and 0.29 ns below on the first layout with spare cells. The gap lies in the
    # routing stages' extraction of the tree below the stagger mux and of the data path.
    if {$mode eq "shift" && $::clock_tree_built} {
      set_mode shift
      set_clock_uncertainty -hold 0.4 [get_pins u_late_scan_en_latch.u_cell/GATE_N]
    }

    # Leave the scan_in lockup flip-flops' hold to sign-off
    # Their inverted clock comes through two steps of the delay line, and with every corner in one
    # session the routed repair padded each scan_in by up to 4.3 ns. Timed one corner at a time, as
    # sign-off times them, the padded paths kept 6.3 ns of hold slack at the slow corner.
    if {$mode eq "shift" && $::clock_tree_built} {
      set_mode shift
      set_false_path -hold -from [get_ports scan_in*] -to [get_pins scan_lockup_in_*/D]
    }
  }
  unset ::SIGNOFF_MODE
  set_mode func
}
set ::clock_tree_built 0
read_mode_constraints
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
  }
}
set_mode func

# Name each mode's reference register for the port budgets
# Behind the tree the budgets count from the register nearest the mean arrival of clk. With every mode
# loaded, the sign-off's helper ranks registers over the scenes of all modes, and it named a ring
# flip-flop that clk reaches only in the test modes: the functional budgets then counted from the
# clock's edge, 2 to 4 ns early, and hold repair padded every input. Each mode takes the register
# nearest the mean over its own scenes instead, latches included, as the sign-off finds it with one
# mode loaded. The wires must be estimated first, since they move the mean by up to 0.8 ns.
proc name_core_references {} {
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      set cell [$pin instance]
      if {[string match {RM_IHPSG13_*} [get_property $cell ref_name]] || [get_property $cell ref_name] eq "crs_slice"} continue
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      set times {}
      foreach corner $::corners {
        with_output_to_variable text [list report_arrival -scene ${mode}_$corner -digits 6 $pin]
        set number {(-?[0-9][0-9.]*)}
        if {[regexp "\\(clk \\^\\) r $number:$number" $text -> early late] ||
            [regexp "\\(clk \\^\\) r ---:--- f $number:$number" $text -> early late]} {
          lappend times [expr {($early + $late) / 2}]
        }
      }
      if {[llength $times] == [llength $::corners]} { dict set arrivals [get_full_name $pin] $times }
    }
    if {![dict size $arrivals]} { error "scenes: clk reaches no register in mode $mode" }
    set means {}
    foreach index [lsearch -all $::corners *] {
      lappend means [expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] { lindex $times $index }]] / [dict size $arrivals]}]
    }
    # Name a flip-flop only, since a latch's enable pin carries its own hold margin in the flow
    set ranked {}
    dict for {pin times} $arrivals {
      if {![string match */CLK $pin]} continue
      lappend ranked [list [tcl::mathfunc::max {*}[lmap time $times mean $means { expr {abs($time - $mean)} }]] $pin]
    }
    set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    set ::core_reference_pin($mode) [lindex $best 1]
    puts [format "scenes: %s budgets count from %s (%d registers), %.3f ns from the mean of %s ns" $mode \
      [lindex $best 1] [dict size $arrivals] [lindex $best 0] [join [lmap mean $means { format %.3f $mean }] /]]
  }
  set_mode func
}

# Time the ports against the trees once they are built
proc time_ports_against_trees {} {
  set ::clock_tree_built 1
  name_core_references
  read_mode_constraints
}

source $platform/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
set_routing_layers -signal Metal2-Metal5
# Keep the smallest buffer out of every repair
# Strung along the far registers' inputs and the scan enable, each sg13g2_buf_1 drove 60 to 130 fF at
# 0.5 to 0.9 ns a stage, and sign-off, which reads the slow corner's wire capacitance 12% higher than
# the flow's extraction, timed such paths up to 0.55 ns below the flow.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  estimate_parasitics -placement
  time_ports_against_trees
}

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
