# Timing view of a block at one corner

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output and the top would read hold too kindly.
set corner $::env(CORNER)
set stage $::env(STAGE)
read_technology
read_libraries $corner
read_block_views $corner
read_db $build_dir/$stage/$stage.odb

# A driving cell on the clock port would count its delay into every arc of
# the view, so the view is read from a copy of the SDC without
# set_driving_cell, continuation lines included.
# The views go beside the stage's results unless VIEW_DIR names a folder
set dir [stage_dir $stage]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $dir}]
set copy [open $view_dir/view_$corner.sdc w]
set dropping 0
foreach line [split [sdc_text $::env(SDC_FILE)] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
  }
  if {!$dropping} {
    puts $copy $line
  }
  if {![regexp {\\$} $line]} {
    set dropping 0
  }
}
close $copy

set clock_tree [expr {$stage ni {floorplan place}}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $view_dir/view_$corner.sdc
source $platform_dir/setRC.tcl
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
if {[file exists $dir/$stage.spef]} {
  read_spef $dir/$stage.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
