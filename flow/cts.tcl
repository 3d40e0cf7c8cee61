# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/$level/setup.tcl

read_technology
read_libraries slow
read_block_views slow
read_db $build_dir/place/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
foreach {layer resistance capacitance} $extra_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

source $flow_dir/$level/clock.tcl
global_connect
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

set dir [stage_dir cts]
report_clock_skew > $dir/clock_skew.rpt
report_placed_timing $dir
write_stage cts
