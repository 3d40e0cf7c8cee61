# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/$level/setup.tcl

read_technology
read_corner_libraries
read_db $build_dir/place/place.odb
read_sdc $::env(SDC_FILE)
apply_layout_settings

source $flow_dir/$design/clock.tcl
global_connect
detailed_placement

set dir [stage_dir cts]
if {[info exists scan_chains_after_tree] && $scan_chains_after_tree} {
  restitch_by_clock_tree $scan_chain_indices $scan_no_chain_end $dir/scan_chains.txt
  global_connect
}
read_constraints_on_tree
estimate_parasitics -placement
write_corner_slack $dir/slack_before_repair.rpt

# Slew and load after the tree, then setup and hold at both corners
repair_design_with_test_controls
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_limit {*}[hold_repair_options]
repair_timing -setup -setup_margin 0 -skip_size_down

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_corner_timing $dir
write_stage cts
