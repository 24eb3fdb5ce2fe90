# Top pins

# Take every signal pin from release 1.3's abstract
# Release 2.0 is a drop-in part for release 1.3, and the chip's wiring ends at
# release 1.3's pins, so each pin keeps its layer and shape. The pin placer
# would move whole groups along their stretch of edge as the netlist changes.
set release_lef [file normalize [file join [file dirname [info script]] .. .. views release13 crs_top crs_top.lef]]
if {![file exists $release_lef]} {
  error "pins: release 1.3's abstract $release_lef is missing"
}
set stream [open $release_lef]
set pin ""
set layer ""
set shapes [dict create]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set layer ""
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne ""} {
        dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $stream

# Place each port on its shape
# The supply pins are the grid's straps, which the grid script draws.
set placed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} {
    continue
  }
  if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
    error "pins: release 1.3's abstract gives $name no single shape"
  }
  lassign [lindex [dict get $shapes $name] 0] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
puts "pins: $placed pins placed on release 1.3's shapes"
