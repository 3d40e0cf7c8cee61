# Standalone constraints of one mode, resolved on the final database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# Slow and fast corners, as in the final stage, so that each port budget
# refers to the register nearest the mean clock arrival at both. The block
# views' LEF is read once, with their Liberty at each corner.
read_technology
foreach view $block_views {
  read_lef [lindex $view 0]
}
define_corners slow fast
foreach corner {slow fast} {
  read_libraries $corner -corner $corner
  foreach view $block_views {
    read_liberty -corner $corner [dict get [lindex $view 1] $corner]
  }
}
read_db $build_dir/final/final.odb
read_spef $build_dir/final/final.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set written $::env(SDC_OUT).written
write_sdc $written

# The driving cell is written with the slow library's name, which no other
# corner's session knows, so the name of the library is taken out.
set source [open $written]
set out [open $::env(SDC_OUT) w]
puts $out "# $design, $::env(MODE) mode, from [file tail $::env(SDC_FILE)] on the final database with propagated clocks (ps, fF)"
set renamed 0
foreach line [split [read -nonewline $source] \n] {
  if {[regsub {^(set_driving_cell) -library \S+} $line {\1} line]} {
    incr renamed
  }
  puts $out $line
}
close $source
close $out
file delete $written
puts "Constraints: $::env(SDC_OUT) written, $renamed driving cells without their library"
