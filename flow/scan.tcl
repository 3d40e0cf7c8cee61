# Scan insertion on the database: flop swap, stitch by location, enable tree

# Flops take the LVT scan twin of their drive. Synthesis put SLVT flops only
# on its late paths, so those keep their flavour.
proc scan_master_for {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_[expr {$flavour eq "SL" ? "SL" : "L"}]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Swap every plain clk flop for its scan twin. The kit's scan flops have no
# asynchronous reset and no true Q, so flops with a reset pin, a Q output or
# another clock stay off the chains and are listed in the report.
proc swap_scan_flops {excluded_patterns report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set clk_registers [dict create]
  foreach cell [all_registers -clock clk -edge_triggered -cells] {
    dict set clk_registers [sta::sta_to_db_inst $cell] 1
  }
  if {[dict size $clk_registers] == 0} {
    error "no register is clocked by clk: read the constraints first"
  }

  set report [open $report_file w]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name]} {
      continue
    }
    set reason ""
    set scan_name [scan_master_for $master_name]
    if {$scan_name eq ""} {
      set reason "no scan twin for $master_name"
    } elseif {![dict exists $clk_registers $inst]} {
      set reason "not clocked by clk"
    } else {
      foreach pattern $excluded_patterns {
        if {[string match $pattern $name]} {
          set reason "excluded by $pattern"
        }
      }
    }
    if {$reason ne ""} {
      puts $report "$name $reason"
      continue
    }

    set connections {}
    foreach pin {CLK D QN} {
      dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  close $report
  puts "Scan flops swapped: $swapped"
  return $swapped
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is missing from the netlist"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# The netlist ties each scan output low. Move the port onto the chain's last
# flop and remove the tie cell once it drives nothing.
proc connect_scan_output {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is missing from the netlist"
  }
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {![net_has_loads $old_net]} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

# Boustrophedon order inside one stripe, starting and ending on the port side
proc serpentine {flops band_height start_east} {
  set ys {}
  foreach flop $flops {
    lappend ys [lindex [location_of $flop] 1]
  }
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set bands [expr {max(2, 2 * round(($y_high - $y_low) / (2.0 * $band_height)))}]
  set step [expr {max(1.0, double($y_high - $y_low + 1) / $bands)}]

  set rows [dict create]
  foreach flop $flops {
    lassign [location_of $flop] x y
    set band [expr {min($bands - 1, int(($y - $y_low) / $step))}]
    dict lappend rows $band [list $x $flop]
  }

  set order {}
  set toward_port 0
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $rows $band]} {
      continue
    }
    set descending [expr {$start_east ^ $toward_port}]
    set sorted [lsort -real -index 0 [expr {$descending ? "-decreasing" : "-increasing"}] [dict get $rows $band]]
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set toward_port [expr {!$toward_port}]
  }
  return $order
}

proc stitch_scan_chains {chain_indices chain_limit no_end_patterns band_height chain_file} {
  set block [ord::get_db_block]
  set die_centre [[$block getDieArea] xCenter]

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set chain_count [llength $chain_indices]
  set total [llength $flops]
  set length [expr {int(ceil(double($total) / $chain_count))}]
  # Chains over the limit are still stitched, so that placement goes on and the
  # layout check reports each long chain.
  if {$length > $chain_limit} {
    puts "Warning: $total scan flops need chains of $length, over the limit of $chain_limit"
  }

  # Chains in the order of their input pins, stripes in the order of height
  set by_pin {}
  foreach index $chain_indices {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    lassign [[$bterm getBBox] yCenter] pin_y
    lappend by_pin [list $pin_y $index [[$bterm getBBox] xCenter]]
  }
  set by_pin [lsort -real -index 0 $by_pin]

  set by_height {}
  foreach flop $flops {
    lappend by_height [list [lindex [location_of $flop] 1] $flop]
  }
  set by_height [lsort -real -index 0 $by_height]

  set out [open $chain_file w]
  set first 0
  foreach chain $by_pin {
    lassign $chain pin_y index pin_x
    set last [expr {min($total, $first + $length) - 1}]
    set members {}
    foreach entry [lrange $by_height $first $last] {
      lappend members [lindex $entry 1]
    }
    set first [expr {$last + 1}]
    set order [serpentine $members $band_height [expr {$pin_x > $die_centre}]]

    # No chain may end on the first stage of a synchronizer
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      set name [[lindex $order $i] getName]
      set blocked 0
      foreach pattern $no_end_patterns {
        if {[string match $pattern $name]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        break
      }
    }
    if {$i < 0} {
      error "chain $index holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

    set previous [port_net "scan_in\[$index\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }
    connect_scan_output "scan_out\[$index\]" $previous

    puts $out "chain $index scan_in\[$index\] scan_out\[$index\] [llength $order]"
    foreach flop $order {
      puts $out "  [$flop getName]"
    }
  }
  close $out
}

# A load's place: a cell's centre, or the pin itself on a hardened block
proc load_location {iterm} {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [location_of $inst]
}

proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set points {}
  foreach item $items {
    lappend points [concat [load_location $item] [list $item]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

# Buffer tree from a net to the given load pins, built bottom up from
# clusters of nearby loads
proc buffer_tree {root loads master_name fanout prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set level 0
  while {[llength $loads] > $fanout} {
    set inputs {}
    set group_index 0
    foreach group [split_by_location $loads $fanout] {
      set name "${prefix}_${level}_$group_index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach iterm $group {
        lassign [load_location $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
        $iterm connect $net
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend inputs [$buffer findITerm A]
      incr group_index
    }
    set loads $inputs
    incr level
  }
  foreach iterm $loads {
    $iterm connect $root
  }
}

# The tree also reaches the hardened blocks' own scan enable pins. Left on
# the port's net, the far slice's pin saw a slew above its limit.
proc buffer_scan_enable {port_name master_name fanout} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend loads [$inst findITerm SE]
    } elseif {[$inst isBlock] && [$inst findITerm $port_name] ne "NULL"} {
      lappend loads [$inst findITerm $port_name]
    }
  }
  buffer_tree [port_net $port_name] $loads $master_name $fanout scan_enable
}

# The clock gates' test enable (scan_en | test_mode) is constant in every
# mode's case analysis, so timing repair never buffers it. It gets a tree of
# its own, or its slew at the slow corner passes the gates' limit.
proc buffer_gate_test_enables {master_name fanout} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set index 0
  dict for {name net} $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    buffer_tree $net $loads $master_name $fanout gate_enable_$index
    incr index
  }
}
