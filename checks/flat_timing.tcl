# Flat timing of the top with its four slices linked in, one mode and corner a session

source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

foreach input [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(SDC_FILE)] {
  if {![file readable $input]} {
    puts "FLAT TIMING FAIL $mode $corner: missing input $input"
    exit 1
  }
}

# No LEF is read, so the netlists are linked from Liberty alone and keep the
# hierarchy that read_spef -path needs.
read_libraries $corner
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design iller_pifo

read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Placed netlists have no clock tree yet, so their clocks stay ideal
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# Nets that carry a signal without parasitics
# Tie cells (outputs H and L) hold constants, which are not timed, and a
# driver with no load has nothing to time.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set listing 1
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq "" || [regexp {/[HL]$} $name]} {
    continue
  }
  # A port drives the net of its own name
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}

report_tns
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

set faults {}
if {[llength $unannotated] > 0} {
  puts "Nets without parasitics: [lrange $unannotated 0 9]"
  lappend faults "[llength $unannotated] driven nets without parasitics"
}
# An unconstrained design reports an infinite slack
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  lappend faults "no constrained path"
}
if {$setup < 0} {
  lappend faults "setup violated"
}
if {$hold < 0} {
  lappend faults "hold violated"
}

set result [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "FLAT TIMING %s %-5s %-4s setup %8.1f ps (%d endpoints violated), hold %8.1f ps (%d endpoints violated)%s" \
  $result $mode $corner $setup $setup_violations $hold $hold_violations \
  [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
exit [expr {[llength $faults] ? 1 : 0}]
