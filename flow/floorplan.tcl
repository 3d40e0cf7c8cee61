# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/$level/setup.tcl

read_technology
read_libraries slow
read_block_views slow
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

source $flow_dir/$design/floorplan.tcl

# Scan swap
# The swapped flops are new instances, so they come without supply pins.
set dir [stage_dir floorplan]
swap_scan_flops $scan_excluded $dir/scan_excluded.txt
global_connect

report_design_area > $dir/area.rpt
write_stage floorplan
