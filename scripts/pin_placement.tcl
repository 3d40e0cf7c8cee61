# Pin shapes of a level's floorplan, for a grade that keeps its pins

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/$level/setup.tcl

read_technology
foreach view $block_views {
  read_lef [lindex $view 0]
}
read_def $::env(DEF_FILE)

set lines {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "[$bterm getName] has other than one pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lappend lines [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $lines] == 0} {
  error "no signal pins in $::env(DEF_FILE)"
}

set out [open $::env(PIN_FILE) w]
puts $out "# Pins of the 800 MHz grade's $design floorplan, written by make grade-pins from its DEF"
puts $out "# Port, layer and shape in database units (x1 y1 x2 y2)"
puts $out [join [lsort -dictionary $lines] \n]
close $out
