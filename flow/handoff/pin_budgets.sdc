# Top constraints with the port budgets at the block's pins

# Read the constraints as if before the clock trees, so that every port budget counts from the clock's edge at the
# block's pin and none from a register inside it. A chip that reads the block by its model can only count them so.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set ::clock_tree_built 0
source [file join [file dirname [file normalize [info script]]] .. .. constraints crs_top.sdc]
set ::clock_tree_built $tree_built
