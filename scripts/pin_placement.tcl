# Pin placement of a level's floorplan as place_pin commands, for a grade that keeps its pins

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
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  set height [microns [expr {[$box yMax] - [$box yMin]}]]
  lappend lines [format "place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}" \
    [$bterm getName] $layer $x $y $width $height]
}
if {[llength $lines] == 0} {
  error "no signal pins in $::env(DEF_FILE)"
}

set out [open $::env(PIN_FILE) w]
puts $out "# Pins of the 800 MHz grade's $design floorplan, written by make grade-pins from its DEF"
puts $out ""
puts $out [join [lsort -dictionary $lines] \n]
close $out
