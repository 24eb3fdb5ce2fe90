# Global route overflow

# Count the gcell edges that the router's congestion report lists
# The router writes the report only when some edge is over its adjusted capacity, so the stage deletes it first.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set report [open $reports/congestion.rpt]
  set overflow [regexp -all {violation type:} [read $report]]
  close $report
}
puts "$reports: $overflow gcell edges over capacity"
