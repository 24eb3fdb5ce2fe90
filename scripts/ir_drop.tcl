# Static IR drop in one mode

set platform $::env(PLATFORM_DIR)
set level $::env(IR_LEVEL)
set mode $::env(IR_MODE)
set out $::env(IR_OUT)
set supply 1.2
file mkdir $out

proc fail {words} {
  puts "ir_drop: $::level $::mode: FAIL, $words"
  exit 1
}

# Read the technology, cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}

# Read the typical corner
# The limits are shares of the nominal 1.2 V, and the sign-off power figure is
# taken at the typical corner too.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl

# Take parasitics from the wires once the design is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "ir_drop: $level $mode: parasitics $wires"

# Find the scan flip-flops
set registers [all_registers -cells]
set scan_pins [get_pins -quiet -of_objects $registers -filter "lib_pin_name == SCE"]
set scan_cells [get_cells -quiet -of_objects $scan_pins]
puts "ir_drop: $level $mode: [llength $registers] registers, [llength $scan_cells] with scan"

# Set the activity of the mode
# With no workload activity at hand, functional mode takes a stated default on
# every register output and input, and the logic between them propagates it.
set workload [expr {[info exists ::env(IR_WORKLOAD)] ? $::env(IR_WORKLOAD) : ""}]
set instance_power [expr {[info exists ::env(IR_INSTANCE_POWER)] ? $::env(IR_INSTANCE_POWER) : ""}]
if {$mode eq "func" && $instance_power ne ""} {
  set basis "workload power of each instance from [file tail $instance_power]"
} elseif {$mode eq "func" && $workload ne ""} {
  if {[file extension $workload] eq ".saif"} {
    read_saif -scope $::env(IR_WORKLOAD_SCOPE) $workload
  } else {
    read_vcd -scope $::env(IR_WORKLOAD_SCOPE) $workload
  }
  set basis "workload activity from [file tail $workload]"
} elseif {$mode eq "func"} {
  set activity $::env(IR_FUNC_ACTIVITY)
  set_power_activity -input -activity $activity
  set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] -activity $activity
  set basis "default activity $activity per core cycle on every register and input (estimate)"
} elseif {$mode eq "shift"} {
  set basis "0.5 per 50 MHz shift cycle on every scan flip-flop and scan input"
  # A layout whose registers are not yet swapped for scan flip-flops shifts
  # nothing, so every register stands in for the scan flip-flop it will become.
  if {[llength $scan_cells] == 0} {
    set scan_cells $registers
    set basis "0.5 per 50 MHz shift cycle on every register, none yet scan (estimate)"
  }
  set_power_activity -input -activity 0.0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5
  set_power_activity -pins [get_pins -of_objects $scan_cells -filter "direction == output"] -activity 0.5
} else {
  fail "unknown mode $mode"
}

# Report the power of this level's own cells
report_power > $out/power.rpt
set own_power [lindex [sta::design_power [sta::cmd_corner]] 3]

# Take each instance's workload power where a table of it is given
# Every instance that the table names gets its figure; the table must name
# nearly all logic instances, or it belongs to another netlist.
if {$mode eq "func" && $instance_power ne ""} {
  set table [open $instance_power]
  gets $table header
  set columns [split $header \t]
  set name_column [lsearch -exact $columns instance]
  set power_column [lsearch -exact $columns total_w]
  if {$name_column < 0 || $power_column < 0} {
    fail "$instance_power has no instance and total_w columns"
  }
  set own_power 0.0
  set named 0
  set missing 0
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set watts [lindex $fields $power_column]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set own_power [expr {$own_power + $watts}]
    incr named
  }
  close $table
  set instances [llength [$block getInsts]]
  puts "ir_drop: $level $mode: workload power for $named of $instances instances, $missing names not in the database"
  if {$named < 0.95 * $instances || $missing > 0.01 * $named} {
    fail "$instance_power does not match $::env(IR_DB)"
  }
}

# Spread a block's current over its supply pin shapes
# Given to the block instance, the solver puts the whole current on one node,
# which all pin shapes join without resistance. Instead each pin shape on the
# block's top supply layer becomes a wire of its rail, the block's pins leave
# the rail, and a load every IR_LOAD_PITCH um along each shape takes the
# block's current in proportion to length. The top's drop is then that of its
# own grid from the taps to the pins; the block's own run adds the rest.
proc spread_block_power {slices each} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set pin_layer [[ord::get_db_tech] findLayer [expr {[info exists ::env(IR_BLOCK_PIN_LAYER)] ? $::env(IR_BLOCK_PIN_LAYER) : "TopMetal1"}]]
  set pitch [expr {round(([info exists ::env(IR_LOAD_PITCH)] ? $::env(IR_LOAD_PITCH) : 10.0) * $dbu)}]
  set size [$pin_layer getWidth]
  # Write a load cell for each rail, one pin square on the pin layer, and read it
  set microns [expr {double($size) / $dbu}]
  set lef_path $::out/ir_loads.lef
  set lef [open $lef_path w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net {VDD VSS} {
    puts $lef "MACRO ir_load_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $microns BY $microns ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $lef "    PORT\n      LAYER [$pin_layer getName] ;\n        RECT 0 0 $microns $microns ;\n    END\n  END $net"
    puts $lef "END ir_load_$net"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $lef_path
  foreach net {VDD VSS} {
    set load_master($net) [$db findMaster ir_load_$net]
  }
  set loads 0
  foreach slice $slices {
    set transform [$slice getTransform]
    foreach net {VDD VSS} {
      set iterm [$slice findITerm $net]
      set rail [$block findNet $net]
      # Collect the pin shapes on the pin layer, in the top's coordinates
      set shapes {}
      set length 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $pin_layer} continue
          set rect [$box getBox]
          $transform apply $rect
          lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          set length [expr {$length + max([$rect dx], [$rect dy])}]
        }
      }
      if {$length == 0} {
        fail "[$slice getName] has no $net pin on [$pin_layer getName]"
      }
      # Take the block's pins off the rail, and draw its pin shapes as the rail's wires
      $iterm disconnect
      set wire [odb::dbSWire_create $rail ROUTED]
      # Put loads along each shape, at equal shares of the block's current
      set points {}
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        odb::dbSBox_create $wire $pin_layer $x1 $y1 $x2 $y2 STRIPE
        set vertical [expr {($y2 - $y1) >= ($x2 - $x1)}]
        set span [expr {$vertical ? $y2 - $y1 : $x2 - $x1}]
        set count [expr {max(1, int(round(double($span) / $pitch)))}]
        for {set i 0} {$i < $count} {incr i} {
          set along [expr {int(($i + 0.5) * $span / $count)}]
          if {$vertical} {
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {$y1 + $along}]
          } else {
            set x [expr {$x1 + $along}]
            set y [expr {($y1 + $y2) / 2}]
          }
          lappend points [list $x $y [expr {double($span) / $count}]]
        }
      }
      foreach point $points {
        lassign $point x y share
        set name ir_load_$loads
        set load [odb::dbInst_create $block $load_master($net) $name]
        $load setLocation [expr {$x - $size / 2}] [expr {$y - $size / 2}]
        $load setPlacementStatus FIRM
        [$load findITerm $net] connect $rail
        set_pdnsim_inst_power -inst $name -power [expr {$each * $share / $length}]
        incr loads
      }
    }
  }
  puts "ir_drop: $::level $::mode: each block's current spread over $loads loads on its [$pin_layer getName] supply pins"
}

# Add the slices' power at the top
# The slice views carry no power, so the current that the slice's own run
# found in this mode goes to each slice's supply pins.
set block_power 0.0
set blocks 0
if {[info exists ::env(IR_BLOCK_POWER)]} {
  set source [open $::env(IR_BLOCK_POWER)]
  set figures [dict create {*}[read $source]]
  close $source
  set each [dict get $figures total_w]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IR_BLOCK_MASTER)} {
      lappend slices $inst
      set block_power [expr {$block_power + $each}]
      incr blocks
    }
  }
  if {$blocks == 0} {
    fail "no instance of $::env(IR_BLOCK_MASTER) to give its power"
  }
  spread_block_power $slices $each
}
set total [expr {$own_power + $block_power}]
puts [format "ir_drop: %s %s: power %.2f mW (own cells %.2f mW, %d blocks %.2f mW)" $level $mode \
  [expr {$total * 1e3}] [expr {$own_power * 1e3}] $blocks [expr {$block_power * 1e3}]]

# Write the figures that the report reads
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set figures [open $out/power.txt w]
puts $figures "level $level"
puts $figures "mode $mode"
puts $figures [format "total_w %.6g" $total]
puts $figures [format "own_w %.6g" $own_power]
puts $figures [format "block_w %.6g" $block_power]
puts $figures "blocks $blocks"
puts $figures "die_um {[expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]}"
puts $figures "parasitics {$wires}"
puts $figures "activity {$basis}"
puts $figures "database $::env(IR_DB)"
close $figures

# Solve each rail from its feed points
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set unsolved {}
foreach net {VDD VSS} {
  set sources $::env(IR_SOURCES)/sources_$net.csv
  if {![file exists $sources]} {
    fail "no feed points for $net ($sources)"
  }
  file delete -force $out/$net.csv
  if {[catch {analyze_power_grid -net $net -vsrc $sources -voltage_file $out/$net.csv -error_file $out/${net}_faults.txt} message]} {
    puts "ir_drop: $level $mode: $net could not be solved: $message"
    lappend unsolved $net
  } else {
    puts "ir_drop: $level $mode: $net solved"
  }
}
if {[llength $unsolved]} {
  fail "[join $unsolved { and }] not solved, see the faults files in $out"
}
