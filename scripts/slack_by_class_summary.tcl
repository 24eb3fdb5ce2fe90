# Slack by class, the flow against sign-off

set rows {}
foreach path [lrange $argv 1 end] {
  if {![file exists $path]} {
    error "slack by class summary: $path is missing"
  }
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 8} {
      error "slack by class summary: unparsed line in $path: $line"
    }
    lappend rows $line
  }
  close $stream
}
if {[llength $rows] != 10 * ([llength $argv] - 1)} {
  error "slack by class summary: [llength $rows] rows in [expr {[llength $argv] - 1}] files, not 10 each"
}

# Write every scene, then the largest difference of each class
set out [open [lindex $argv 0] w]
puts $out [format "%-8s %-5s %-5s %-21s %9s %9s %9s  %s" mode corner side class flow sign-off diff "sign-off endpoint, flow endpoint"]
set largest {}
foreach row $rows {
  lassign $row mode corner side class flow reference endpoint flow_endpoint
  set difference -
  if {[string is double -strict $flow] && [string is double -strict $reference]} {
    set difference [format %+.4f [expr {$flow - $reference}]]
    set key [list $side $class]
    if {![dict exists $largest $key] || abs($difference) > abs([lindex [dict get $largest $key] 0])} {
      dict set largest $key [list $difference $mode $corner]
    }
  } elseif {$flow ne "none" || $reference ne "none"} {
    set difference "one side only"
  }
  puts $out [format "%-8s %-5s %-5s %-21s %9s %9s %9s  %s" $mode $corner $side $class $flow $reference $difference [expr {$flow_endpoint eq $endpoint ? $endpoint : "$endpoint, $flow_endpoint"}]]
}
puts $out ""
dict for {key value} $largest {
  puts $out [format "largest %-5s %-21s %9s at %s %s" {*}$key {*}$value]
}
close $out
puts "slack by class summary: [llength $rows] rows written to [lindex $argv 0]"
