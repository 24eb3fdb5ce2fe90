# Spare cell rules

# Roles and their cells
# Spares stand flat at the level's top as spare_f<k>_<role><n> in full
# clusters and spare_g<k>_<role><n> in clusters without flip-flops. A role is
# known by its name and its cell's function; the report holds the cells to the
# agreed drive strengths.
set spare_masters {
  inv sg13g2_inv_1 buf sg13g2_buf_1 dly sg13g2_dlygate4sd1_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  and sg13g2_and2_1 or sg13g2_or2_1 xor sg13g2_xor2_1 xnor sg13g2_xnor2_1 aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1 mux sg13g2_mux2_1 dff sg13g2_sdfrbpq_1 tielo sg13g2_tielo tiehi sg13g2_tiehi
}
set spare_functions {
  inv {^sg13g2_inv_[0-9]+$} buf {^sg13g2_buf_[0-9]+$} dly {^sg13g2_dlygate4sd[0-9]_[0-9]+$}
  nand {^sg13g2_nand2_[0-9]+$} nor {^sg13g2_nor2_[0-9]+$} and {^sg13g2_and2_[0-9]+$} or {^sg13g2_or2_[0-9]+$}
  xor {^sg13g2_xor2_[0-9]+$} xnor {^sg13g2_xnor2_[0-9]+$} aoi {^sg13g2_a21oi_[0-9]+$} oai {^sg13g2_o21ai_[0-9]+$}
  mux {^sg13g2_mux2_[0-9]+$} dff {^sg13g2_sdfrbpq_[0-9]+$} tielo {^sg13g2_tielo$} tiehi {^sg13g2_tiehi$}
}
set spare_gate_roles {inv buf dly nand nor and or xor xnor aoi oai mux}
set spare_tie_fanout 8

# Read the spares that a metal-only change has taken into the logic
# SPARES_USED names a list, one instance a line, with # comments. Those cells
# are judged as logic from here on: every rule on spares covers the rest.
proc spare_read_used {path} {
  global spare_used spare_used_problems
  if {![file readable $path]} {
    lappend spare_used_problems "the list $path is missing"
    return
  }
  set handle [open $path]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength [split $line]] != 1} {
      lappend spare_used_problems "line $number of $path is not one instance name: $line"
    } elseif {[dict exists $spare_used $line]} {
      lappend spare_used_problems "$line is listed twice in $path"
    } else {
      dict set spare_used $line $number
    }
  }
  close $handle
}

set spare_used [dict create]
set spare_used_problems {}
set spare_used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
if {$spare_used_file ne ""} {
  spare_read_used $spare_used_file
}

proc spare_named {inst} {
  string match spare_* [$inst getName]
}

proc is_spare {inst} {
  global spare_used
  expr {[string match spare_* [$inst getName]] && ![dict exists $spare_used [$inst getName]]}
}

proc is_used_spare {inst} {
  global spare_used
  dict exists $spare_used [$inst getName]
}

# A used spare buffer or delay cell counts as a hold cell, as the change may mend hold with them
proc spare_used_hold {inst} {
  expr {[is_used_spare $inst] && [spare_role $inst] in {buf dly}}
}

# Name the role of a spare, or nothing where it breaks the naming convention
proc spare_role {inst} {
  global spare_functions
  if {![regexp {^spare_([fg])([0-9]+)_([a-z]+)([0-9]+)$} [$inst getName] -> kind cluster role index]} {
    return ""
  }
  if {![dict exists $spare_functions $role] || ![regexp [dict get $spare_functions $role] [[$inst getMaster] getName]]} {
    return ""
  }
  if {$kind eq "g" && $role eq "dff"} {
    return ""
  }
  return $role
}

# Find the net that the level's clock tree grows from
# The slice's tree starts at its clk port, the top's at the output of the top
# group's stagger mux.
proc spare_clock_root {block} {
  switch [$block getName] {
    crs_slice {
      set port [$block findBTerm clk]
      if {$port eq "NULL"} {
        return NULL
      }
      return [$port getNet]
    }
    crs_top {
      set mux [$block findInst u_stagger.u_top_mux.u_mux]
      if {$mux eq "NULL"} {
        return NULL
      }
      return [[$mux findITerm X] getNet]
    }
  }
  return NULL
}

proc spare_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Follow a clock net back to the root through buffers and inverters
# Gives the cells passed and the inversions among them, or a depth of -1
# where the net does not come from the root that way.
proc spare_clock_path {net root} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {-1 0}
    }
    if {$net eq $root} {
      return [list $depth $inversions]
    }
    set drivers [spare_drivers $net]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      return {-1 0}
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      return {-1 0}
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return {-1 0}
}

# Name the spare tie that alone drives a net: tielo, tiehi, or why not
proc spare_tie {net} {
  if {$net eq "NULL"} {
    return open
  }
  if {[llength [$net getBTerms]]} {
    return "on port [[lindex [$net getBTerms] 0] getName]"
  }
  set drivers [spare_drivers $net]
  if {[llength $drivers] != 1} {
    return "on [$net getName] with [llength $drivers] drivers"
  }
  set inst [[lindex $drivers 0] getInst]
  if {[spare_named $inst] && [spare_role $inst] in {tielo tiehi}} {
    return [spare_role $inst]
  }
  return "on [$net getName] from [$inst getName]"
}

# List what keeps a spare from being fully tied off
proc spare_faults {inst role root} {
  global spare_tie_fanout
  set faults {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]

    # Outputs drive nothing, ties drive spares only
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      set loads [lmap load [$net getITerms] {
        if {$load eq $iterm} continue
        set load
      }]
      if {[llength [$net getBTerms]]} {
        lappend faults "$pin drives port [[lindex [$net getBTerms] 0] getName]"
      }
      if {$role ni {tielo tiehi}} {
        if {[llength $loads]} {
          lappend faults "$pin drives [llength $loads] pins"
        }
        continue
      }
      if {[llength $loads] > $spare_tie_fanout} {
        lappend faults "$pin drives [llength $loads] pins, over $spare_tie_fanout"
      }
      foreach load $loads {
        if {![spare_named [$load getInst]] || ![$load isInputSignal]} {
          lappend faults "$pin drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      continue
    }
    if {![$iterm isInputSignal]} continue

    # The clock comes from the level's tree
    if {$role eq "dff" && $pin eq "CLK"} {
      if {[lindex [spare_clock_path $net $root] 0] < 0} {
        lappend faults "CLK is [expr {$net eq "NULL" ? "open" : "on [$net getName], off the clock tree"}]"
      }
      continue
    }

    # Every other input sits on a spare tie
    # A flip-flop's reset is held high and its data, shift data and enable low;
    # a gate's inputs may take either tie.
    set tie [spare_tie $net]
    if {$tie ni {tielo tiehi}} {
      lappend faults "$pin is $tie"
    } elseif {$role eq "dff"} {
      set wanted [expr {$pin eq "RESET_B" ? "tiehi" : "tielo"}]
      if {$tie ne $wanted} {
        lappend faults "$pin is on a $tie net, not $wanted"
      }
    }
  }
  return $faults
}

# Sort the spares of a block
# Gives a dict of the spares by role, the names that fit no role, and the faults.
proc spare_census {block} {
  set census [dict create cells {} unknown {} faults {} flops 0 gates 0 ties 0]
  set root [spare_clock_root $block]
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set role [spare_role $inst]
    if {$role eq ""} {
      dict lappend census unknown [$inst getName]
      continue
    }
    dict lappend census cells $inst $role
    dict incr census [expr {$role eq "dff" ? "flops" : ($role in {tielo tiehi} ? "ties" : "gates")}]
    foreach fault [spare_faults $inst $role $root] {
      dict lappend census faults "[$inst getName] $fault"
    }
  }
  if {$root eq "NULL" && [dict get $census flops]} {
    dict lappend census faults "no clock root found in [$block getName]"
  }
  return $census
}

# Leave one spare flip-flop half tied, for the self-tests
# SPARE_BREAK=open opens its scan enable, SPARE_BREAK=root moves its clock onto
# the root of the tree.
proc spare_break {block mode} {
  set flops [lsort -dictionary [lmap inst [$block getInsts] {
    if {![is_spare $inst] || [spare_role $inst] ne "dff"} continue
    $inst getName
  }]]
  if {![llength $flops]} {
    puts "spares: self-test found no spare flip-flop to break"
    return 0
  }
  # Lift dont_touch from the flip-flop and its nets, which the flow sets on the spares
  set inst [$block findInst [lindex $flops 0]]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  switch $mode {
    open {
      [$inst findITerm SCE] disconnect
      puts "spares: self-test, [$inst getName]/SCE left open"
    }
    root {
      set root [spare_clock_root $block]
      $root setDoNotTouch 0
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $root
      puts "spares: self-test, [$inst getName]/CLK moved onto the root net"
    }
    default {
      error "spares: unknown SPARE_BREAK $mode"
    }
  }
  return 1
}

# Hold the list of used spares to the layout
# Every name must be a spare of the block, and every one must have been
# rewired: a listed spare that is still fully tied off, or whose output drives
# nothing, is not logic.
proc spare_used_faults {block} {
  global spare_used spare_used_problems
  set faults $spare_used_problems
  set root [spare_clock_root $block]
  foreach name [dict keys $spare_used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is listed as used but is no instance of [$block getName]"
      continue
    }
    if {![string match spare_* $name]} {
      lappend faults "$name is listed as used but is no spare"
      continue
    }
    set role [spare_role $inst]
    if {$role eq ""} {
      lappend faults "$name is listed as used but fits no spare role"
      continue
    }
    if {![llength [spare_faults $inst $role $root]]} {
      lappend faults "$name is listed as used but is still fully tied off"
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {!$loads} {
      lappend faults "$name is listed as used but its output drives nothing"
    }
  }
  return $faults
}

# Judge the spares of a block for a check and print one line for them
# Returns 1 when they pass. SPARE_MINIMUM asks for at least that many spares,
# so that a layout that should hold spares can't pass without them.
proc spare_verdict {block prefix} {
  if {[info exists ::env(SPARE_BREAK)] && $::env(SPARE_BREAK) ne ""} {
    spare_break $block $::env(SPARE_BREAK)
  }
  set census [spare_census $block]
  set minimum [expr {[info exists ::env(SPARE_MINIMUM)] && $::env(SPARE_MINIMUM) ne "" ? $::env(SPARE_MINIMUM) : 0}]
  set count [expr {[dict get $census flops] + [dict get $census gates] + [dict get $census ties]}]
  set unknown [dict get $census unknown]
  set faults [dict get $census faults]
  puts [format "%s: spares %d (%d flip-flops, %d gates, %d ties), %s" $prefix $count [dict get $census flops] \
    [dict get $census gates] [dict get $census ties] \
    [expr {[llength $faults] || [llength $unknown] ? "not fully tied off" : "fully tied off"}]]
  set passed 1
  foreach name $unknown {
    puts "$prefix: spare FAIL, $name fits no spare role"
    set passed 0
  }
  foreach fault [lrange $faults 0 19] {
    puts "$prefix: spare FAIL, $fault"
  }
  if {[llength $faults]} {
    puts "$prefix: spare FAIL, [llength $faults] spare pins are not fully tied off"
    set passed 0
  }
  if {$count < $minimum} {
    puts "$prefix: spare FAIL, $count spares where at least $minimum are expected"
    set passed 0
  }

  # Judge the used spares, where a list names them
  global spare_used spare_used_file
  if {$spare_used_file ne ""} {
    set used_faults [spare_used_faults $block]
    puts "$prefix: used spares [dict size $spare_used] in $spare_used_file, judged as logic"
    foreach fault [lrange $used_faults 0 19] {
      puts "$prefix: spare FAIL, $fault"
    }
    if {[llength $used_faults]} {
      set passed 0
    }
  }
  return $passed
}
