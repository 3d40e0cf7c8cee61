# Estimated wire parasitics of a placed level, written as SPEF

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/$level/setup.tcl

# The top is read with the slice views of the stage under test
if {[info exists ::env(SLICE_VIEWS)]} {
  set views $::env(SLICE_VIEWS)
  set block_views [list [list $views/pifo_slice.lef [dict create slow $views/pifo_slice_slow.lib]]]
}

read_technology
read_libraries slow
read_block_views slow
read_def $::env(DEF_FILE)

# Wire parasitics and layers as placement used them
source $platform_dir/setRC.tcl
foreach {layer resistance capacitance} $extra_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_routing_layers -signal $signal_layers -clock $clock_layers

file delete -force $::env(SPEF_FILE)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
  puts "Error: no parasitics written to $::env(SPEF_FILE)"
  exit 1
}
puts "Estimated wires of [llength [[ord::get_db_block] getNets]] nets in $::env(SPEF_FILE)"
