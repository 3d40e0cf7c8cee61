# Clock skew, insertion delay and clock-path slew of a layout at one corner in one mode

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/$level/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set layout $::env(LAYOUT)
set report_file $::env(REPORT)

read_technology
read_libraries $corner
read_block_views $corner
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# Clock-path slew limit of the SDC, if it sets one
set slew_limit ""
foreach line [split [sdc_text $::env(SDC_FILE)] \n] {
  if {![regexp {^\s*set_max_transition\M} $line] || ![string match *-clock_path* $line]} {
    continue
  }
  foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[string is double -strict $word]} {
      set slew_limit [expr {$slew_limit eq "" ? $word : min($slew_limit, $word)}]
      break
    }
  }
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Clock network from each clock's source port: buffers, inverters, gates and
# muxes are followed through their outputs, and registers and macros end it
proc clock_network {port_name} {
  set pins {}
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend pins $iterm
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins $output
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

set out [open $report_file a]
set failures 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    continue
  }

  # Insertion delay at the registers' clock pins
  set latencies {}
  set macro_latencies {}
  set stopped 0
  set falling [dict create]
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
  set fall_edge [lindex [$clock waveform] 1]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $falling [get_full_name $pin]]} {
      set arrival [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    # A register behind a gate that the mode's case analysis holds shut gets no edge
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr stopped
    } elseif {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      lappend macro_latencies $arrival
    } else {
      lappend latencies $arrival
    }
  }
  if {[llength $latencies] == 0} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

  # Slew at every pin of the tree
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach iterm [clock_network [get_name [lindex $sources 0]]] {
    set pin [sta_pin $iterm]
    set slew [worst_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
      puts $out [format "  over the clock-path slew limit: %s %.1f ps" [get_full_name $pin] $slew]
    }
  }
  incr failures $over

  set macro_range -
  if {[llength $macro_latencies] > 0} {
    set macro_range [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
  }
  puts $out [format "%-10s %-6s %-8s %-5s %6d %7d %9.1f %9.1f %9.1f %8.1f %8.1f %8s %s" $level $mode $corner \
    $clock_name [llength $latencies] $stopped $earliest $mean $latest [expr {$latest - $earliest}] $worst \
    [expr {$slew_limit eq "" ? "none" : $slew_limit}] $macro_range]
}
close $out

report_clock_skew
report_clock_latency -include_internal_latency
if {$failures > 0} {
  error "$failures clock pins over the clock-path slew limit of $slew_limit ps"
}
