# Pin order of a block: its signal pins in order along each edge, with layer and position

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/$level/setup.tcl

read_technology
foreach view $block_views {
  read_lef [lindex $view 0]
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]

# Edges walked counterclockwise from the south-west corner
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc edge_and_distance {box die} {
  lassign [centre $box] x y
  if {[$box yMin] <= [$die yMin]} {
    return [list south [expr {$x - [$die xMin]}]]
  }
  if {[$box xMax] >= [$die xMax]} {
    return [list east [expr {$y - [$die yMin]}]]
  }
  if {[$box yMax] >= [$die yMax]} {
    return [list north [expr {[$die xMax] - $x}]]
  }
  if {[$box xMin] <= [$die xMin]} {
    return [list west [expr {[$die yMax] - $y}]]
  }
  return [list inside 0]
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "pin [$bterm getName] has [llength $pins] shapes"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [edge_and_distance $box $die] edge distance
  if {$edge eq "inside"} {
    error "pin [$bterm getName] is not on the die edge"
  }
  lassign [centre $box] x y
  lappend rows [list [lsearch {south east north west} $edge] $distance [$bterm getName] \
    [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] [microns $x] [microns $y]]
}

set out [open $::env(PIN_FILE) w]
puts $out "order,pin,direction,edge,layer,x_um,y_um"
set order 0
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row edge_rank distance name direction edge layer x y
  puts $out [format "%d,%s,%s,%s,%s,%.3f,%.3f" $order $name $direction $edge $layer $x $y]
  incr order
}
close $out
puts "Pin order: $order pins written to $::env(PIN_FILE)"
