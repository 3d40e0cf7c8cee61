# Final stage: fill, results and timing on extracted wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_technology
read_corner_libraries
read_db $build_dir/route/route.odb
read_constraints_on_tree
source $platform_dir/setRC.tcl

# Fill every row gap, so that the wells run unbroken
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage final

# The database and DEF are written before extraction, which drops the
# router's patches
set dir [stage_dir final]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/final.spef
read_spef $dir/final.spef
report_corner_timing $dir
