# Flat slack across the slice boundary and at the top's port groups

source [file join [file dirname [file normalize [info script]]] .. top boundary_points.tcl]
source [file join [file dirname [file normalize [info script]]] port_groups.tcl]

# Write the port groups beside the boundary points of the same run
rename write_boundary_points write_slice_boundary_points
proc write_boundary_points {path} {
  write_slice_boundary_points $path
  set mode $::env(SIGNOFF_MODE)
  if {[dict exists $::port_groups $mode]} {
    write_port_groups [file rootname $path].ports $mode
  }
}
