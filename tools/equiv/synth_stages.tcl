# Slice synthesis with stages
#
# gatesyn tools/equiv/synth_stages.tcl STAGES_DIR TOP FILE_LIST OUT_DIR
# Runs tools/synth.tcl unchanged, with its synthesize call also writing the
# inner stages that guide eqcheck. The stages do not change the netlist.

set stages [file normalize [lindex $argv 0]]
set argv [lrange $argv 1 end]
set argc [llength $argv]
file mkdir $stages

# Add the stages folder to every synthesize call
rename synthesize synthesize_plain
proc synthesize {args} {
  puts "equiv synth: writing stages to $::stages"
  synthesize_plain -stages $::stages {*}$args
}

# Run the flow's synthesis script
source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
