#!/usr/bin/env tclsh
# Bump map of the block: site, net, x, y and monitor flag, one site a line

proc option {name} {
  global argv
  set index [lsearch -exact $argv -$name]
  if {$index < 0 || $index + 1 >= [llength $argv]} {
    puts stderr "bump_map: missing -$name"
    exit 2
  }
  return [lindex $argv [expr {$index + 1}]]
}

lassign [option die] die_width die_height
set pitch [option pitch]
set monitors [option monitors]
set limit [option limit]
set out_file [option out]

# Array origin on each axis: the shift that brings the worst monitor closest
# to a site
proc best_origin {positions pitch} {
  set best_origin 0.0
  set best_error 1e9
  for {set step 0} {$step < round($pitch * 100)} {incr step} {
    set origin [expr {$step / 100.0}]
    set worst 0.0
    foreach position $positions {
      set offset [expr {fmod($position - $origin, $pitch)}]
      if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
      }
      set worst [expr {max($worst, min($offset, $pitch - $offset))}]
    }
    if {$worst < $best_error - 1e-9} {
      set best_error $worst
      set best_origin $origin
    }
  }
  return $best_origin
}

set xs {}
set ys {}
foreach {x y} $monitors {
  lappend xs $x
  lappend ys $y
}
set origin_x [best_origin $xs $pitch]
set origin_y [best_origin $ys $pitch]

# Sites whose centre lies on the die, VDD and VSS in a checkerboard
set sites {}
set first_column [expr {int(ceil(-$origin_x / $pitch))}]
set first_row [expr {int(ceil(-$origin_y / $pitch))}]
for {set column $first_column} {$origin_x + $column * $pitch <= $die_width} {incr column} {
  for {set row $first_row} {$origin_y + $row * $pitch <= $die_height} {incr row} {
    set x [expr {$origin_x + $column * $pitch}]
    set y [expr {$origin_y + $row * $pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend sites [list $column $row $x $y $net]
  }
}

# Each monitor takes the site nearest its centre
set monitor_sites [dict create]
set failed 0
foreach {x y} $monitors {
  set nearest ""
  set distance 1e9
  foreach site $sites {
    lassign $site column row site_x site_y
    set d [expr {hypot($site_x - $x, $site_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest "$column,$row"
    }
  }
  dict set monitor_sites $nearest 1
  puts [format "monitor at (%.3f, %.3f): site %s, %.2f um from its centre" $x $y $nearest $distance]
  if {$distance > $limit} {
    set failed 1
  }
}

set out [open $out_file w]
puts $out "site,net,x_um,y_um,monitor"
foreach site $sites {
  lassign $site column row x y net
  set name "B${column}_$row"
  set monitor [dict exists $monitor_sites "$column,$row"]
  puts $out [format "%s,%s,%.3f,%.3f,%d" $name $net $x $y $monitor]
}
close $out
puts "bump map: [llength $sites] sites, written to $out_file"

if {$failed} {
  puts stderr "bump_map: a monitor site lies more than $limit um from its keep-out centre"
  exit 1
}
