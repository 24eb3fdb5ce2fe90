# Near-failing registers by cause

# List the registers within 2 ns of failing
report_failing_paths -format tsv -slack_max 2.0 -max_count 400 -file $reports/near_$mode.tsv
set near [open $reports/near_$mode.tsv]
set columns [split [gets $near] \t]
set counts [dict create logic 0 wire 0 skew 0 start 0]
set listed 0
while {[gets $near line] >= 0} {
  set row [dict create {*}[concat {*}[lmap column $columns value [split $line \t] {list $column $value}]]]
  # A port's budget or a macro's clock-to-output counts as the start.
  set shares [dict create logic [dict get $row logic] \
    wire [expr {[dict get $row buffer] + [dict get $row wire]}] skew [dict get $row skew] start [dict get $row launch]]
  set fault [lindex [lsort -real -decreasing -stride 2 -index 1 $shares] 0]
  dict incr counts $fault
  if {$listed < 10} {
    puts [format "timing: %s: %8.1f ps %-9s %-6s logic %6.0f wire %6.0f skew %5.0f start %6.0f %s -> %s" $mode \
      [dict get $row slack] [dict get $row check] $fault [dict get $shares logic] [dict get $shares wire] \
      [dict get $shares skew] [dict get $shares start] [dict get $row start] [dict get $row end]]
    incr listed
  }
}
close $near
puts "timing: $mode: registers within 2 ns of failing, by what dominates: $counts"
