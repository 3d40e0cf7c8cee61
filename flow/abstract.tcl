# Abstract of a block, in a session of its own

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

set stage $::env(STAGE)
read_technology
read_db $build_dir/$stage/$stage.odb

write_abstract_lef -bloat_occupied_layers [stage_dir $stage]/$design.lef
