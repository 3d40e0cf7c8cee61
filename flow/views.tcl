# Abstract and timing view of a placed block, one corner a session

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
read_technology
read_libraries $corner
read_db $build_dir/$stage/$stage.odb

# A driving cell on the clock port would count its delay into every arc of
# the view, so the view is written from a copy without set_driving_cell.
set dir [stage_dir $stage]
set source [open $::env(SDC_FILE)]
set copy [open $dir/view_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $dir/view_$corner.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
