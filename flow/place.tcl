# Placement stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/$level/setup.tcl

read_technology
read_libraries slow
read_block_views slow
read_db $build_dir/floorplan/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
foreach {layer resistance capacitance} $extra_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

# Global placement, timing driven
apply_derates
global_placement -timing_driven -routability_driven -density $place_density
global_connect

# Scan chains by location, then the enable tree
set dir [stage_dir place]
stitch_scan_chains $scan_chain_indices $scan_chain_limit $scan_no_chain_end $scan_band_height \
  $dir/scan_chains.txt
buffer_scan_enable $scan_enable_port $scan_enable_buffer $scan_enable_fanout
buffer_gate_test_enables $scan_enable_buffer $scan_enable_fanout
global_connect

# Repair and legalize
# Every port gets a buffer of its own, so that no port drives or loads logic
# straight from the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs
if {[info exists port_buffer_cell]} {
  buffer_remaining_inputs $port_buffer_cell
}
repair_design
global_connect
detailed_placement
improve_placement
check_placement -verbose

report_placed_timing $dir
write_stage place
