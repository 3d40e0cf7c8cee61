# Floorplan and scan targets of a placed level, from its DEF and the flow's settings

# Targets of the specification
set targets [dict create \
  pifo_slice {utilization 0.54 aspect 1.5 keepout_share 0.06 top_layer M6 supply_layer M6 chains 4 chain_limit 1000
              slvt_share 0.28} \
  iller_pifo {channel_limit 12.0 monitor_limit 5.0 top_layer M7 chains 6 chain_limit 1000 slvt_share 0.28}]

# The 1 GHz grade keeps the 800 MHz outlines, and its slice's utilization is
# reported rather than held to the target
dict set targets pifo_slice_1ghz [dict merge [dict get $targets pifo_slice] {utilization {}}]
dict set targets iller_pifo_1ghz [dict get $targets iller_pifo]

# The slice is sized from its synthesized netlist with scan flops and taps.
# Placement then adds the scan enable tree and repair buffers, and the outline
# moves in steps of a site and two rows, so 1.5 points either way are accepted.
set utilization_tolerance 0.015
set aspect_tolerance 0.005
set keepout_tolerance 0.004

set results {}
set failures 0

proc verdict {name passed detail} {
  global results failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is not a metal layer"
  }
  return $number
}

proc signal_bterms {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

proc bterm_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "pin [$bterm getName] has no shape"
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] == 0} {
    error "pin [$bterm getName] has no shape"
  }
  return [lindex $boxes 0]
}

proc edge_of {box die} {
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges left }
  if {[$box xMax] >= [$die xMax]} { lappend edges right }
  if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
  if {[$box yMax] >= [$die yMax]} { lappend edges top }
  return $edges
}

# Side of an instance on which its master's signal pins lie, after orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set xs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
    }
  }
  set centre [expr {[$master getWidth] / 2.0}]
  set west [expr {[tcl::mathfunc::max {*}$xs] < $centre}]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  return [expr {$west ^ $mirrored ? "west" : "east"}]
}

# The net that a chain link starts from, looking back through buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set buffer ""
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && ([string match BUF* $master_name] || [string match HB* $master_name])} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return $net
    }
    set net [[$buffer findITerm A] getNet]
  }
  return $net
}

# Chains from the chain file, followed through the netlist
proc check_chains {chain_file expected limit} {
  set block [ord::get_db_block]
  set handle [open $chain_file]
  set chains [dict create]
  set current ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> index count]} {
      set current $index
      dict set chains $index {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
      dict lappend chains $current $name
    } else {
      close $handle
      error "unreadable line in $chain_file: $line"
    }
  }
  close $handle

  verdict chain_count [expr {[dict size $chains] == $expected}] "[dict size $chains] chains, $expected expected"
  set on_chains 0
  dict for {index names} $chains {
    set length [llength $names]
    incr on_chains $length
    verdict "chain_${index}_length" [expr {$length > 0 && $length <= $limit}] "$length flops, limit $limit"

    set expected_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set broken ""
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set broken "$name is not in the layout"
        break
      }
      if {[source_net [[$inst findITerm SI] getNet]] ne $expected_net} {
        set broken "$name does not follow the previous link"
        break
      }
      set expected_net [[$inst findITerm QN] getNet]
    }
    if {$broken eq "" && [source_net [[$block findBTerm "scan_out\[$index\]"] getNet]] ne $expected_net} {
      set broken "scan_out\[$index\] is not driven by the last flop"
    }
    verdict "chain_${index}_stitched" [expr {$broken eq ""}] [expr {$broken eq "" ? "scan_in to scan_out" : $broken}]
  }

  set scan_flops 0
  set enable_faults 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL" || [llength [$enable getBTerms]] > 0} {
        incr enable_faults
      }
    }
  }
  verdict scan_flops_on_chains [expr {$scan_flops == $on_chains}] "$on_chains of $scan_flops scan flops"
  verdict scan_enable_tree [expr {$scan_flops > 0 && $enable_faults == 0}] \
    "$enable_faults scan flops without a buffered enable"
}

# SLVT share of the standard cells, taps and fill left out
proc check_slvt_share {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_counted_cell $master]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set share [expr {double($slvt) / max(1, $cells)}]
  verdict slvt_share [expr {$cells > 0 && $share <= $limit}] \
    [format "%d of %d cells, %.1f %%, limit %.0f %%" $slvt $cells [expr {100 * $share}] [expr {100 * $limit}]]
}

proc check_slice {target dir} {
  global utilization_tolerance aspect_tolerance keepout_tolerance
  global keepout_layers signal_layers pin_layer sram_master core_margin
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]

  set aspect [expr {$height / $width}]
  verdict outline [near $aspect [dict get $target aspect] [expr {[dict get $target aspect] * $aspect_tolerance}]] \
    [format "%.3f x %.3f um, height over width %.4f" $width $height $aspect]

  # Keep-out: one hard placement blockage and an obstruction on each layer
  set blockages [$block getBlockages]
  verdict keepout_blockage [expr {[llength $blockages] == 1}] "[llength $blockages] placement blockages"
  set box [[lindex $blockages 0] getBBox]
  set side [microns [$box getDX]]
  set share [expr {[microns [$box getDX]] * [microns [$box getDY]] / ($width * $height)}]
  verdict keepout_square [expr {[$box getDX] == [$box getDY]}] [format "%.3f x %.3f um" $side [microns [$box getDY]]]
  verdict keepout_share [near $share [dict get $target keepout_share] $keepout_tolerance] [format "%.2f %% of the outline" [expr {100 * $share}]]
  verdict keepout_corner [expr {[$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]}] "north-west corner"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[$obstruction_box xMin] == [$box xMin] && [$obstruction_box yMin] == [$box yMin] &&
        [$obstruction_box xMax] == [$box xMax] && [$obstruction_box yMax] == [$box yMax]} {
      lappend covered [[$obstruction_box getTechLayer] getName]
    }
  }
  set missing {}
  for {set n 1} {$n <= [layer_number [dict get $target top_layer]]} {incr n} {
    if {"M$n" ni $covered} {
      lappend missing M$n
    }
  }
  verdict keepout_layers [expr {[llength $missing] == 0}] "blocked: [lsort $covered]; missing: $missing"
  set intruders 0
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $box]} {
      incr intruders
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [overlaps $wire $box]} {
          incr intruders
        }
      }
    }
  }
  verdict keepout_clear [expr {$intruders == 0}] "$intruders cells or supply shapes inside"

  # Utilization of cells and macros over the core less the keep-out
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && ![string match FILL* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - ($side - $core_margin) ** 2}]
  set utilization [expr {($cells + $macros) / $core}]
  set usage [format "%.1f %% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
    [expr {100 * $utilization}] $cells $macros $core]
  if {[dict get $target utilization] eq ""} {
    verdict utilization 1 "$usage, reported only"
  } else {
    verdict utilization [near $utilization [dict get $target utilization] $utilization_tolerance] \
      [format "%s, target %.0f %% +- %.1f" $usage [expr {100 * [dict get $target utilization]}] [expr {100 * $utilization_tolerance}]]
  }

  # Pins: signals on the east edge, supply on the top layer
  set wrong {}
  foreach bterm [signal_bterms] {
    set pin_box [bterm_box $bterm]
    if {[edge_of $pin_box $die] ne "right" || [[$pin_box getTechLayer] getName] ne $pin_layer} {
      lappend wrong [$bterm getName]
    }
  }
  verdict pin_side [expr {[llength $wrong] == 0}] "[llength [signal_bterms]] signal pins, off the east edge: [lrange $wrong 0 4]"
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          lappend supply_layers [[$pin_box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict supply_pins [expr {$supply_layers eq [list [dict get $target supply_layer]]}] "on $supply_layers"

  # SRAMs: pins toward the controller, at the south end of the west edge
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }
  verdict sram_count [expr {[llength $srams] == 4}] "[llength $srams] instances of $sram_master"
  foreach sram $srams {
    set sram_box [$sram getBBox]
    set south_west [expr {[microns [$sram_box xMax]] < $width / 2 && [microns [$sram_box yMax]] < $height / 2 + 20}]
    verdict "sram [$sram getName]" [expr {[pin_side $sram] eq "east" && $south_west}] \
      "[$sram getOrient], pins [pin_side $sram], at [microns [$sram_box xMin]] [microns [$sram_box yMin]]"
  }

  # Routing layers of the flow
  set top_signal [lindex [split $signal_layers -] 1]
  verdict routing_layers [expr {[layer_number $top_signal] <= [layer_number [dict get $target top_layer]]}] \
    "signals on $signal_layers, limit [dict get $target top_layer]"

  check_slvt_share [dict get $target slvt_share]
  check_chains $dir/scan_chains.txt [dict get $target chains] [dict get $target chain_limit]
}

proc check_top {target dir} {
  global signal_layers slice_places
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]

  # Slices in the corners, port edges toward the spine
  set spine_left 0
  set spine_right $width
  set slice_top_south 0
  set slice_bottom_north $height
  dict for {name place} $slice_places {
    lassign $place side end orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "slice $name is not in the layout"
    }
    set box [$inst getBBox]
    set corner [expr {($end eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax])}]
    set port_side [pin_side $inst]
    set facing [expr {$port_side eq ($end eq "west" ? "east" : "west")}]
    verdict "slice $name" [expr {[$inst getOrient] eq $orientation && $corner && $facing}] \
      "[$inst getOrient], ports face $port_side"
    if {$end eq "west"} {
      set spine_left [expr {max($spine_left, [microns [$box xMax]])}]
    } else {
      set spine_right [expr {min($spine_right, [microns [$box xMin]])}]
    }
    if {$side eq "south"} {
      set slice_top_south [expr {max($slice_top_south, [microns [$box yMax]])}]
    } else {
      set slice_bottom_north [expr {min($slice_bottom_north, [microns [$box yMin]])}]
    }
  }

  # Channels: slices to the rows of the spine, and between the slices
  set row_left $width
  set row_right 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_left [expr {min($row_left, [microns [$row_box xMin]])}]
    set row_right [expr {max($row_right, [microns [$row_box xMax]])}]
  }
  set limit [dict get $target channel_limit]
  set west_channel [expr {$row_left - $spine_left}]
  set east_channel [expr {$spine_right - $row_right}]
  set middle_channel [expr {$slice_bottom_north - $slice_top_south}]
  foreach {name value} [list west_channel $west_channel east_channel $east_channel horizontal_channel $middle_channel] {
    verdict $name [expr {$value >= 0 && $value <= $limit}] [format "%.2f um, limit %.1f" $value $limit]
  }

  # Pins by edge
  set wrong {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set pin_box [bterm_box $bterm]
    set edges [edge_of $pin_box $die]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {[string match enq* $name] || $name in {clk rst_n}} {
      set good [expr {$edges eq "top" && $x > $spine_left && $x < $spine_right}]
    } elseif {[string match deq* $name] || [string match drop* $name]} {
      set good [expr {$edges eq "bottom"}]
    } else {
      set good [expr {$edges eq "left" && $y > $slice_top_south && $y < $slice_bottom_north}]
    }
    if {!$good} {
      lappend wrong $name
    }
  }
  verdict pin_sides [expr {[llength $wrong] == 0}] "[llength [signal_bterms]] signal pins, misplaced: [lrange $wrong 0 4]"

  # Monitor sites of the bump map over the keep-out centres
  set handle [open $dir/../floorplan/bump_map.csv]
  if {[gets $handle] ne "site,net,x_um,y_um,monitor"} {
    close $handle
    error "bump map has no header"
  }
  set monitors {}
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\w+),(VDD|VSS),([-0-9.]+),([-0-9.]+),([01])$} $line -> site net x y monitor]} {
      close $handle
      error "unreadable bump map line: $line"
    }
    if {$monitor} {
      lappend monitors $x $y
    }
  }
  close $handle
  set keepout [open [file join $::project_dir build $::slice_level floorplan keepout.txt]]
  lassign [read $keepout] kx1 ky1 kx2 ky2
  close $keepout
  set half [expr {($kx2 - $kx1) / 2}]
  set centres [list $half [expr {$height - $half}] [expr {$width - $half}] [expr {$height - $half}] \
                    $half $half [expr {$width - $half}] $half]
  verdict monitor_sites [expr {[llength $monitors] == 8}] "[expr {[llength $monitors] / 2}] monitor sites"
  foreach {cx cy} $centres {
    set nearest 1e9
    foreach {x y} $monitors {
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    verdict [format "monitor %.0f,%.0f" $cx $cy] [expr {$nearest <= [dict get $target monitor_limit]}] \
      [format "site %.2f um from the keep-out centre" $nearest]
  }

  set top_signal [lindex [split $signal_layers -] 1]
  verdict routing_layers [expr {[layer_number $top_signal] <= [layer_number [dict get $target top_layer]]}] \
    "signals on $signal_layers, limit [dict get $target top_layer]"

  check_slvt_share [dict get $target slvt_share]
  check_chains $dir/scan_chains.txt [dict get $target chains] [dict get $target chain_limit]
}

if {[catch {
  source [file join [file dirname [info script]] .. flow common.tcl]
  source $flow_dir/$level/setup.tcl
  set def_file $::env(DEF_FILE)
  read_technology
  foreach view $block_views {
    read_lef [lindex $view 0]
  }
  read_def $def_file
  puts "Checking $def_file"
  if {$design eq "pifo_slice"} {
    check_slice [dict get $targets $level] [file dirname $def_file]
  } else {
    check_top [dict get $targets $level] [file dirname $def_file]
  }
} message]} {
  verdict check_ran 0 $message
}

puts [expr {$failures ? "LAYOUT CHECK FAIL ($failures)" : "LAYOUT CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
