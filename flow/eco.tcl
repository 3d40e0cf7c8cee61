# Timing ECO on a placed database, before or after the clock tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# Setup at the slow corner and hold at both, in one session
read_technology
define_corners slow fast
read_libraries slow -corner slow
read_libraries fast -corner fast
read_block_views slow -corner slow
read_block_views fast -corner fast

set source_stage $::env(ECO_SOURCE)
read_db $build_dir/$source_stage/$source_stage.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
foreach {layer resistance capacitance} $extra_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
if {$source_stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}
apply_derates
estimate_parasitics -placement

source $flow_dir/$design/eco.tcl

# Legalize the new cells and tie them to the supplies
detailed_placement
global_connect
check_placement -verbose

set dir [stage_dir eco]
report_placed_timing $dir
write_stage eco
