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

proc read_block_views {corner args} {
  global block_views
  foreach view $block_views {
    lassign $view lef liberty_files
    read_lef $lef
    read_liberty {*}$args [dict get $liberty_files $corner]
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
