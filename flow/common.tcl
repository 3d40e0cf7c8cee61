# Common procedures of the layout flow

set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir [file join $project_dir build $level]

# Cell libraries by corner
set corner_tag [dict create slow SS typical TT fast FF]
set library_groups {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz
  SEQ_*_220123.lib SIMPLE_*_211120.lib.gz}
set threshold_flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeregfile_128x64}

proc read_technology {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Extra arguments go to read_liberty, such as -corner in a session with
# several corners
proc read_libraries {corner args} {
  global platform_dir corner_tag library_groups threshold_flavours macro_masters
  suppress_message STA 1212
  set tag [dict get $corner_tag $corner]
  foreach group $library_groups {
    foreach flavour $threshold_flavours {
      set pattern [string map [list * ${flavour}_${tag}_nldm] $group]
      read_liberty {*}$args $platform_dir/lib/NLDM/asap7sc7p5t_$pattern
    }
  }
  # The kit's SRAM views are typical only, so every corner reads the same file
  foreach master $macro_masters {
    read_liberty {*}$args $platform_dir/lib/NLDM/$master.lib
  }
}

# Slow and fast corners in one session, for repair and reports after the
# clock tree
proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_libraries $corner -corner $corner
    read_block_views $corner -corner $corner
  }
}

proc read_block_views {corner args} {
  global block_views
  foreach view $block_views {
    lassign $view lef liberty_files
    read_lef $lef
    read_liberty {*}$args [dict get $liberty_files $corner]
  }
}

# Text of an SDC file with the project's files that it sources written in
# place, for the scripts that read the constraints as text. Sourced files
# outside the project, such as the sign-off command's SDC procedures, stay as
# source lines.
proc sdc_text {file} {
  global project_dir
  set handle [open $file]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      lappend lines [sdc_text [file join $project_dir $sourced]]
    } else {
      lappend lines $line
    }
  }
  close $handle
  return [join $lines \n]
}

# Pins at the exact shapes that a file of pin_placement.tcl gives, one line
# a port. Every signal port must get one.
proc place_pins_from {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set handle [open $file]
  set placed [dict create]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$file places $name, which is no port"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict set placed $name 1
  }
  close $handle
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "$file places no pin for [$bterm getName]"
    }
  }
}

proc stage_dir {stage} {
  global build_dir
  set dir [file join $build_dir $stage]
  file mkdir $dir
  return $dir
}

proc write_stage {stage} {
  set dir [stage_dir $stage]
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
  write_verilog $dir/$stage.v
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Keep-out: hard placement blockage plus an obstruction on each blocked layer
proc create_keepout {x1 y1 x2 y2 layers} {
  create_blockage -region [list $x1 $y1 $x2 $y2]
  foreach layer $layers {
    create_obstruction -region [list $x1 $y1 $x2 $y2] -layer $layer
  }
}

proc apply_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc report_placed_timing {dir} {
  apply_derates
  estimate_parasitics -placement
  report_worst_slack -max > $dir/setup_wns.rpt
  report_tns >> $dir/setup_wns.rpt
  report_worst_slack -min >> $dir/setup_wns.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded > $dir/setup_paths.rpt
  write_worst_paths $dir/worst_paths.txt 40
  report_design_area > $dir/area.rpt
  write_cell_mix $dir/cell_mix.rpt
}

proc is_counted_cell {master} {
  return [expr {[$master isCore] && ![string match TAPCELL* [$master getName]] &&
                ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]}]
}

# Standard cells by threshold flavour, taps and fill left out
proc write_cell_mix {file} {
  set counts [dict create L 0 SL 0 R 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_counted_cell $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr counts $flavour
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set out [open $file w]
  puts $out [format "cells %d" $total]
  puts $out [format "cell_area_um2 %.1f" $area]
  foreach {flavour name} {L lvt SL slvt R rvt} {
    set count [dict get $counts $flavour]
    puts $out [format "%s_cells %d %.1f%%" $name $count [expr {100.0 * $count / max(1, $total)}]]
  }
  close $out
}

# Start, end and cell count of the worst setup paths, one line each
proc write_worst_paths {file count} {
  set out [open $file w]
  puts $out [format "%-9s %-6s %-60s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set start [$path_end startpoint]
    set end [$path_end endpoint]
    set cells [dict create]
    foreach pin [[$path_end path] pins] {
      dict set cells [get_full_name [$pin instance]] 1
      if {$pin eq $start} {
        break
      }
    }
    set registers [expr {([$start is_top_level_port] ? 0 : 1) + ([$end is_top_level_port] ? 0 : 1)}]
    set depth [expr {[dict size $cells] - $registers}]
    set slack [expr {[$path_end slack] * 1e12}]
    puts $out [format "%-9.1f %-6d %-60s %s" $slack $depth [get_full_name $start] [get_full_name $end]]
  }
  close $out
}

# Parasitics, routing layers and cell choice of the layout stages
proc apply_layout_settings {} {
  global platform_dir extra_layer_rc signal_layers clock_layers dont_use_cells
  source $platform_dir/setRC.tcl
  foreach {layer resistance capacitance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
  if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
  }
}

# Inputs that the port buffering leaves out (rst_n, whose only loads are the
# reset synchronizer's reset pins) get a buffer too, kept through later
# repairs, since sign-off wants one between every port and the logic
proc buffer_remaining_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set index 0
  foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0 ||
        ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
                  -buffer_name port_input_$index -net_name port_input_${index}_net]
    set_dont_touch $buffer
    puts "Input [get_full_name $port] buffered by [get_full_name $buffer]"
    incr index
  }
}

# Slew and load repair with the test controls free. Under the modes' case
# analysis the nets behind scan_en and test_mode are constant, and the repair
# leaves their slew alone, which sign-off still checks.
proc repair_design_with_test_controls {args} {
  global test_control_ports
  if {[info exists test_control_ports]} {
    unset_case_analysis [get_ports $test_control_ports]
  }
  repair_design {*}$args
  if {[info exists test_control_ports]} {
    read_constraints_on_tree
  }
}

# Extra options of the router's own for hold repair, which its settings file
# may give
proc hold_repair_options {} {
  if {[info exists ::hold_repair_options]} {
    return $::hold_repair_options
  }
  return {}
}

# The constraints again, now against the built tree. The port budgets then
# count from the mean arrival at the registers.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  apply_derates
}

# Macro clock pins come off the clock net while the tree is built, and each
# remembers the registers that shared the net with it
proc detach_clock_pins {masters} {
  set detached {}
  foreach master $masters {
    foreach inst [find_instances_of $master] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
          continue
        }
        set registers {}
        foreach other [$net getITerms] {
          set other_master [[$other getInst] getMaster]
          if {[$other_master isCore] && [$other_master isSequential] && ![string match ICG* [$other_master getName]]} {
            lappend registers [$other getInst]
          }
        }
        if {[llength $registers] == 0} {
          error "no register shares the clock net of [$inst getName]/[[$iterm getMTerm] getName]"
        }
        $iterm disconnect
        lappend detached [list $iterm $registers]
      }
    }
  }
  return $detached
}

# Each detached pin gets a buffer of its own beside it, fed from the net that
# feeds the leaf buffer of the nearest register that shared its net before the
# tree. The macro then sees the clock one leaf stage down, as the registers do.
# Hung straight on a leaf net, the pin lengthened that net until its slew
# passed 140 ps.
proc hang_on_register_tree {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set index 0
  foreach entry $detached {
    lassign $entry iterm registers
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]
    set nearest ""
    set distance 1e18
    foreach register $registers {
      lassign [location_of $register] x y
      set d [expr {hypot($x - $pin_x, $y - $pin_y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $register
      }
    }
    set leaf_net ""
    foreach pin [$nearest getITerms] {
      if {[$pin isInputSignal] && [sta::is_clock [sta::db_to_sta_pin $pin]]} {
        set leaf_net [$pin getNet]
      }
    }
    set feed_net $leaf_net
    foreach pin [$leaf_net getITerms] {
      if {[$pin isOutputSignal]} {
        foreach input [[$pin getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed_net [$input getNet]
          }
        }
      }
    }

    set name "clock_macro_$index"
    set buffer [odb::dbInst_create $block $master $name]
    # A net may not share its buffer's name, because the written netlist declares both
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $feed_net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net
    incr index
  }
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Worst setup and hold slack, setup TNS and failing endpoints of each corner
proc write_corner_slack {file {corners {slow fast}}} {
  set out [open $file w]
  puts $out [format "%-6s %12s %12s %10s %12s" corner setup_ps tns_ps failing hold_ps]
  foreach corner $corners {
    set setup [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set tns 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [$path_end slack]}]
      incr failing
    }
    puts $out [format "%-6s %12s %12s %10d %12s" $corner [picoseconds [$setup slack]] [picoseconds $tns] \
      $failing [picoseconds [$hold slack]]]
  }
  close $out
}

# Reports of a stage timed at both corners, on the parasitics already loaded
proc report_corner_timing {dir} {
  write_corner_slack $dir/slack.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded > $dir/setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded > $dir/hold_paths.rpt
  write_worst_paths $dir/worst_paths.txt 40
  report_clock_skew > $dir/clock_skew.rpt
  report_clock_latency > $dir/clock_latency.rpt
  report_design_area > $dir/area.rpt
  write_cell_mix $dir/cell_mix.rpt
}
