# laypnr -exit tools/flow_checks.tcl, with LEVEL, PLATFORM_DIR, LAYOUT and SDC_FILE set

source flow/common.tcl
suppress_message STA 1212
read_technology
read_libraries slow
read_def $::env(LAYOUT)

puts "=== sdc"
read_sdc $::env(SDC_FILE)

puts "=== setup"
check_setup -verbose

puts "=== placement"
check_placement -verbose

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {![$inst isPlaced]} {
    lappend faults unplaced
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults orientation
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults off_grid
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults outside_die
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults overlap
      break
    }
  }
  set verdict [expr {[llength $faults] ? "illegal [join $faults ,]" : "legal"}]
  puts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $verdict"
}

puts "=== supply"
foreach type {POWER GROUND} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq $type && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  puts "supply $type unconnected_pins $open"
}

# A partition's parent feeds every supply pin, so its grid counts as fed there.
set feed [expr {[string match pifo_slice* $::env(LEVEL)] ? "-fed_at_ports" : ""}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName] {*}$feed} message]} {
    puts "supply [$net getName] grid_error $message"
  }
}

puts "=== end"
