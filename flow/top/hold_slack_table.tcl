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
# Sign-off reads the wires ahead of the constraints, so that the reference register is named on them,
# and again after, since a load set in between is timed on the old reduced nets.
read_spef $::env(TABLE_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(TOP_SDC)
read_spef $::env(TABLE_SPEF)

# Collect the port budgets that count from a reference register
set written [file join [file dirname $::env(TABLE_OUT)] constraints_${mode}_$corner.sdc]
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$}
set referenced {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line] || ![string match {*-reference_pin*} $line]} continue
  if {![regexp $pattern $line -> direction delay clock side port]} {
    error "hold slack table: unparsed port delay in $written: $line"
  }
  dict lappend referenced [list $clock $direction $side $delay] $port
}

# Count every port budget from sign-off's reference register
# Sign-off's arrival script takes the mean over every register, latches included, of the midway between
# the early and late arrival of its active edge, and names the register whose rising arrival is nearest.
# Its version for this timer leaves latches and falling-edge registers out and names another register
# (in shift u_output_align.valid_q[28], 47 ps later than sign-off's late scan-enable latch).
# Sign-off's timer then counts each budget from the reference's arrival on the budget's own side,
# early for -min and late for -max, with no credit for the clock path shared with the launch. This
# timer times outputs against the other side less that credit. Each budget is therefore set again
# against the clock's edge, offset by that arrival.
set number {(-?[0-9][0-9.]*|---)}
foreach clock [lsort -unique [lmap key [dict keys $referenced] { lindex $key 0 }]] {
  set clock_fall [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
  set active {}
  set rising {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set column [expr {[get_property $pin lib_pin_name] eq "GATE_N" ? 1 : 0}]
    set early {}
    set late {}
    foreach {mark offset} [list {\^} 0.0 v $clock_fall] {
      if {![regexp "\\($clock $mark\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} continue
      set times [lindex [list [list $rise_early $rise_late] [list $fall_early $fall_late]] $column]
      if {$offset == 0.0 && "---" ni [list $rise_early $rise_late]} {
        dict set rising [get_full_name $pin] [list [expr {($rise_early + $rise_late) / 2}] $rise_early $rise_late]
      }
      if {"---" in $times} continue
      lappend early [expr {[lindex $times 0] - $offset}]
      lappend late [expr {[lindex $times 1] - $offset}]
    }
    if {[llength $early]} {
      dict set active [get_full_name $pin] [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
    }
  }
  if {![dict size $rising]} {
    error "hold slack table: $clock reaches no register in $mode mode"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $active]] / [dict size $active]}]
  set ranked [lmap {pin times} $rising { list [expr {abs([lindex $times 0] - $mean)}] $pin {*}[lrange $times 1 2] }]
  set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
  lassign [lindex $ranked 0] offset reference early late
  puts [format "hold slack table: %s budgets count from %s at %.4f ns early, %.4f ns late, %.4f ns from the mean over %d registers" \
    $clock $reference $early $late $offset [dict size $active]]

  # Take the harder of the registers that tie for the reference
  # Registers within 3 ps of the nearest distance to the mean can each be sign-off's pick: in capture mode
  # at the fast corner two lay 0.14 ps apart, with early arrivals 0.043 ns apart, and the tables named
  # the other one. Each budget counts from whichever of them leaves the port less slack.
  set tied [lmap entry $ranked { if {[lindex $entry 0] > $offset + 0.003} break; set entry }]
  set earliest [tcl::mathfunc::min {*}[lmap entry $tied { lindex $entry 2 }]]
  set latest_early [tcl::mathfunc::max {*}[lmap entry $tied { lindex $entry 2 }]]
  set earliest_late [tcl::mathfunc::min {*}[lmap entry $tied { lindex $entry 3 }]]
  set latest [tcl::mathfunc::max {*}[lmap entry $tied { lindex $entry 3 }]]
  if {[llength $tied] > 1} {
    puts [format "hold slack table: %s has %d registers that tie for the reference, early %.4f to %.4f ns, late %.4f to %.4f ns" \
      $clock [llength $tied] $earliest $latest_early $earliest_late $latest]
  }
  dict for {key ports} $referenced {
    lassign $key budget_clock direction side delay
    if {$budget_clock ne $clock} continue
    if {$side eq "min"} {
      set arrival [expr {$direction eq "input" ? $earliest : $latest_early}]
    } else {
      set arrival [expr {$direction eq "input" ? $latest : $earliest_late}]
    }
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    unset_${direction}_delay -$side -clock [get_clocks $clock] [get_ports $ports]
    set_${direction}_delay -$side -clock [get_clocks $clock] -add_delay $value [get_ports $ports]
  }
}

# Write each hold cell's worst hold slack and its least delay
# Hold cells are those that the hold-area count takes: hold* and every delay cell outside the stagger and
# the spare clusters.
set table [open $::env(TABLE_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_stagger.* $name] || [string match spare_* $name]} continue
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
    puts $table "port $pin $slack [get_property [get_ports $pin] slack_max]"
  } else {
    puts $table "endpoint $pin $slack [get_property [get_pins $pin] slack_max]"
  }
  incr short
}
close $table
puts "hold slack table: $count hold cells and $short endpoints under $floor ns written to $::env(TABLE_OUT)"

# Write each code-load and epoch input's hold slack and the delay of the padding ahead of its register
# Padding is every hold cell and delay cell on the input's shortest path, the port buffer among them once
# repair has made it a delay cell.
if {[info exists ::env(TABLE_INPUTS)]} {
  set stream [open $::env(TABLE_INPUTS) w]
  set inputs 0
  foreach port [get_ports {load_valid load_addr[*] load_data[*] epoch_strobe epoch_tag[*]}] {
    with_output_to_variable text [list report_checks -path_delay min -from $port -format full -digits 4]
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "hold slack table: no hold path from [get_full_name $port]"
    }
    set padding 0.0
    set cells 0
    foreach line [split $text \n] {
      if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+ [\^v] (\S+)/X \((\S+)\)} $line -> delay name master]} continue
      if {[string match hold* $name] || [string match sg13g2_dly* $master]} {
        set padding [expr {$padding + $delay}]
        incr cells
      }
    }
    puts $stream [format "%s %.4f %.4f %d" [get_full_name $port] $slack $padding $cells]
    incr inputs
  }
  close $stream
  puts "hold slack table: $inputs inputs written to $::env(TABLE_INPUTS)"
}
