# Routing stage: global route, repair on its wires, detailed route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_technology
read_corner_libraries
read_db $build_dir/cts/cts.odb
read_constraints_on_tree
apply_layout_settings

# Global route
# The route stops on overflow, and the congestion report then shows where.
set dir [stage_dir route]
global_route -congestion_report_file $dir/congestion.rpt -verbose
estimate_parasitics -global_routing
write_corner_slack $dir/slack_global_route.rpt

# Repair on the global routes
global_route -start_incremental
repair_design_with_test_controls -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
if {[info exists route_hold_sdc]} {
  read_sdc $route_hold_sdc
}
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_limit {*}[hold_repair_options]
if {[info exists route_hold_sdc]} {
  read_constraints_on_tree
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $dir/congestion_repaired.rpt
estimate_parasitics -global_routing
write_corner_slack $dir/slack_repaired.rpt

# Antennas on the global routes
repair_antennas
check_antennas -report_file $dir/antenna_global_route.rpt

# Detailed route
detailed_route -output_drc $dir/route_drc.rpt -verbose 1
check_antennas -report_file $dir/antenna.rpt
check_placement -verbose
write_stage route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/route.spef
read_spef $dir/route.spef
report_corner_timing $dir
