# Metal-only change on a routed level

set platform $::env(PLATFORM_DIR)
set eco_dir [file dirname [info script]]
set level $::env(ECO_LEVEL)
set out $::env(ECO_OUT)
file mkdir $out
set_thread_count 4

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc eco_fail {message} {
  puts "eco: $::level FAIL, $message"
  exit 1
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    puts "eco: FAIL, net $name is not in the database"
    exit 1
  }
  return $net
}

# Take a port's signal from behind its input buffer, its antenna diodes aside, as the source NAME
# The port net itself is never read, since a new load on its long wire would need an antenna diode. Where
# the port feeds one inverter alone, a spare inverter behind it gives the signal back.
proc port_source {name port} {
  global eco_sources eco_gates
  set net [find_net $port]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    eco_fail "port $port feeds [llength $loads] cells, not one buffer or inverter"
  }
  set cell [[lindex $loads 0] getInst]
  set output NULL
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "NULL"} {
    eco_fail "the cell behind $port drives nothing"
  }
  switch -regexp -- [[$cell getMaster] getName] {
    {^sg13g2_buf_[0-9]+$} {
      dict set eco_sources $name $output
    }
    {^sg13g2_inv_[0-9]+$} {
      dict set eco_sources ${name}_n $output
      lappend eco_gates $name inv [list A ${name}_n]
      puts "eco: port $port feeds an inverter, so a spare inverter gives $name back"
    }
    default {
      eco_fail "port $port feeds [[$cell getMaster] getName], neither a buffer nor an inverter"
    }
  }
}

# Find the one register whose name starts with a prefix, brackets unescaped
proc node_register {prefix} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} continue
    $inst getName
  }]
  if {[llength $found] != 1} {
    eco_fail "[llength $found] registers are named $prefix*"
  }
  return [lindex $found 0]
}

# Find the net that is high for a frame's header byte at a ring node, by its function
# Synthesis names and duplicates the strobe as it likes, so the net is found in the register's input cone as
# the one that equals the node's valid input, alignment and position zero; equivalence then proves the change.
# Where only its inverse is found, a spare inverter makes it.
proc eco_header {node register} {
  global eco_sources eco_gates out platform eco_dir
  write_verilog $out/base.v
  set leaves [list valid=ring_in_valid aligned=$node.aligned idle=$node.idle_before]
  foreach bit {0 1 2} {
    lappend leaves p$bit=$node.position\[$bit\]
  }
  if {[catch {exec python3 $eco_dir/find_net.py $out/base.v \
      $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib --start [string map {\\ {}} $register]/D \
      {*}[concat {*}[lmap leaf $leaves { list --leaf $leaf }]] \
      --function "valid and (aligned or idle) and not (p0 or p1 or p2)" 2>@ stdout} text]} {
    puts $text
    eco_fail "no header strobe found at $node"
  }
  lassign [lindex [split [string trim $text] \n] end] net polarity
  puts [lindex [split [string trim $text] \n] 0]
  if {$polarity eq "true"} {
    dict set eco_sources header [find_net $net]
  } else {
    dict set eco_sources header_n [find_net $net]
    lappend eco_gates header inv {A header_n}
  }
}

# Read the change: sources, gates, rewired registers and where they lie
set eco_gates {}
source $::env(ECO_SPEC)

# Note each cell's place and master, which the change must keep
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# List the cells and the spares for the choice
set roles {inv sg13g2_inv_1 buf sg13g2_buf_1 dly sg13g2_dlygate4sd1_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  and sg13g2_and2_1 or sg13g2_or2_1 xor sg13g2_xor2_1 xnor sg13g2_xnor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
  mux sg13g2_mux2_1 dff sg13g2_sdfrbpq_1}
# A spare that an earlier change took has an input off its cluster's ties, and counts as a cell
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_[fg][0-9]+_(hi|lo)[0-9]+$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

set cells_file [open $out/cells.txt w]
set spares_file [open $out/spares.txt w]
set taken_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set name [$inst getName]
  if {[regexp {^spare_[fg][0-9]+_([a-z]+)[0-9]+$} $name -> role] && [spare_free $inst]} {
    if {[dict exists $roles $role]} {
      puts $spares_file [format "%s %s %.3f %.3f" $name $role $x $y]
    }
    continue
  }
  if {[string match spare_* $name] && ![regexp {_tie(hi|lo)[0-9]+$} $name]} {
    incr taken_before
  }
  if {![string match CORE* [$master getType]]} continue
  set register [expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
  puts $cells_file [format "%s %.3f %.3f %d" [string map {" " _} $name] $x $y $register]
}
close $cells_file
close $spares_file
puts "eco: $level has $taken_before spares that an earlier change took, counted as cells"

# Place each gate where its registers lie
set needs_file [open $out/needs.txt w]
foreach {gate role pins} $eco_gates {
  set xs {}
  set ys {}
  foreach name [dict get $eco_places $gate] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { eco_fail "register $name is not in the database" }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  }
  set farthest [expr {[info exists eco_distances] && [dict exists $eco_distances $gate] ? \
    [dict get $eco_distances $gate] : $::env(ECO_MAX_DISTANCE)}]
  puts $needs_file [format "%s %s %.3f %.3f %s" $gate $role [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $farthest]
}
close $needs_file

# Choose the spares
if {[catch {exec python3 $eco_dir/pick_spares.py $out/cells.txt $out/spares.txt $out/needs.txt \
  --out $out/choice.txt 2>@ stdout} text]} {
  puts $text
  eco_fail "no spares for the change"
}
puts $text
set chosen {}
foreach line [split [string trim [read [set handle [open $out/choice.txt]]]] \n] {
  dict set chosen [lindex $line 0] [lindex $line 1]
}
close $handle

# Open the routes for the change
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Note the old data nets of the rewired registers
set touched {}
foreach {flop pin gate} $eco_rewire {
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} { eco_fail "register $flop is not in the database" }
  set iterm [$inst findITerm $pin]
  dict set eco_sources ${gate}_in [$iterm getNet]
}

# Take each spare's pins off their ties and give its output a net
foreach {gate role pins} $eco_gates {
  set inst [$block findInst [dict get $chosen $gate]]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 0
    lappend touched [$net getName]
    $iterm disconnect
  }
  if {[$block findNet ${eco_name}_$gate] ne "NULL"} { eco_fail "net ${eco_name}_$gate is already in the database" }
  set net [odb::dbNet_create $block ${eco_name}_$gate]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  dict set eco_sources $gate $net
  lappend touched ${eco_name}_$gate
}

# Wire the gates' inputs, ties from the spare's own cluster
foreach {gate role pins} $eco_gates {
  set inst [$block findInst [dict get $chosen $gate]]
  regexp {^(spare_[fg][0-9]+)_} [$inst getName] -> cluster
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "[$inst getName] has no pin $pin" }
    if {$source in {high low}} {
      set net [$block findNet ${cluster}_[string map {high hi low lo} $source]0]
      if {$net eq "NULL"} { eco_fail "cluster $cluster has no tie-$source net" }
      $net setDoNotTouch 0
    } elseif {[dict exists $eco_sources $source]} {
      set net [dict get $eco_sources $source]
    } else {
      eco_fail "gate $gate reads $source, which is neither a source nor a gate"
    }
    $iterm connect $net
    lappend touched [$net getName]
    puts "eco: $gate [$inst getName]/$pin <- [$net getName]"
  }
}

# Rewire the registers
foreach {flop pin gate} $eco_rewire {
  set iterm [[$block findInst $flop] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $eco_sources $gate]
  puts "eco: $flop/$pin <- ${eco_name}_$gate"
}

# List the spares used, which become logic
set handle [open $out/spares_used.txt w]
puts $handle "# Spare cells that the $level revision change uses as logic, written by flow/eco/revision.tcl"
foreach {gate role pins} $eco_gates {
  puts $handle [dict get $chosen $gate]
}
close $handle

# Route the touched nets again
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Antennas are mended by the router alone, since no diode may be added
set violations [check_antennas -report_file $out/antenna.rpt]
puts "eco: $violations antenna violations"

# Hold every cell to its place and master
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    puts "eco: cell $name changed: $now"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $before]} {
  eco_fail "$moved cells moved or changed, [llength [$block getInsts]] cells against [dict size $before]"
}
if {$violations > 0} {
  eco_fail "$violations antenna violations on the new wires"
}

# Save the changed layout
write_db $out/$level.odb
write_def $out/$level.def
write_verilog $out/$level.v
puts "eco: $level pass, [llength [dict keys $chosen]] spares used"
