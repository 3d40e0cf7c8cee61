# Liberty view of a routed block at one corner, from its final database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# One corner a session, as for the slice's own views: with several corners
# loaded, every view takes the slow corner's clock-to-output.
set corner $::env(CORNER)
read_technology
read_libraries $corner
read_block_views $corner
read_db $build_dir/final/final.odb

# Functional constraints without set_driving_cell, continuation lines
# included, because the driving cell's delay would enter every arc
set source [open $::env(SDC_FILE)]
set copy [open $::env(VIEW_SDC) w]
set dropping 0
foreach line [split [read $source] \n] {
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
close $source
close $copy

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/final/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIB_FILE)
