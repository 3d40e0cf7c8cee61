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

# No chain may end on the first stage of a synchronizer, so the last flop
# that is not one moves to the chain's end
proc end_off_synchronizers {flops no_end_patterns index} {
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    set blocked 0
    foreach pattern $no_end_patterns {
      if {[string match $pattern [[lindex $flops $i] getName]]} {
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
  return [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
}

# Chain from a net through the flops in order; returns the last output net
proc connect_chain {in_net flops} {
  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  return $previous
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

    set order [end_off_synchronizers $order $no_end_patterns $index]
    set previous [connect_chain [port_net "scan_in\[$index\]"] $order]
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

# Restitch after the clock tree
# Chains stitched by location link flops whose clock paths part high in the
# tree, so each link carries the derate of both long branches and most links
# of the top needed a hold buffer. Here the chains follow the tree itself: a
# walk from the root visits each driver's flops and subtrees nearest first, so
# neighbours in a chain share a leaf buffer wherever one has more flops.
proc clock_driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return root
}

proc clock_input_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $pin]]} {
      return $pin
    }
  }
  error "no clock input on [$inst getName]"
}

# Centre of a driver's subtree, the mean place of the flops below it, kept
# for every driver; returns the sums and the count
proc subtree_centre {node children centres_name} {
  upvar $centres_name centres
  set sum_x 0
  set sum_y 0
  set count 0
  foreach item [dict get $children $node] {
    if {[dict exists $children $item]} {
      lassign [subtree_centre $item $children centres] x y n
    } else {
      lassign [dict get $centres $item] x y
      set n 1
    }
    incr sum_x $x
    incr sum_y $y
    incr count $n
  }
  dict set centres $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  return [list $sum_x $sum_y $count]
}

proc tree_walk {node children centres position order_name} {
  upvar $order_name order
  set pending [dict get $children $node]
  while {[llength $pending] > 0} {
    lassign $position x y
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $pending {
      lassign [dict get $centres $item] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    if {[dict exists $children $item]} {
      set position [tree_walk $item $children $centres $position order]
    } else {
      lappend order $item
      set position [dict get $centres $item]
    }
  }
  return $position
}

# Buffers left behind on a net that no longer reaches a load are removed,
# back to the flop or port that drove them
proc remove_dead_buffers {net keep} {
  while {$net ne "NULL" && ![net_has_loads $net] && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [dict exists $keep [$driver getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc restitch_by_clock_tree {chain_indices no_end_patterns chain_file} {
  set block [ord::get_db_block]

  # Clock tree of the scan flops, by driver
  set children [dict create root {}]
  set centres [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  foreach flop $flops {
    dict set centres $flop [location_of $flop]
    set node $flop
    set driver [clock_driver_of [$flop findITerm CLK]]
    while {1} {
      if {$driver eq ""} {
        error "scan flop [$flop getName] has no clock"
      }
      set known [dict exists $children $driver]
      dict lappend children $driver $node
      if {$known} {
        break
      }
      set node $driver
      set driver [clock_driver_of [clock_input_of $driver]]
    }
  }

  # Centre of each subtree, from its flops
  subtree_centre root $children centres

  # Ports, their buffers and the order of their pins along the edge
  set keep [dict create]
  set ports {}
  foreach index $chain_indices {
    set in_net [port_net "scan_in\[$index\]"]
    set loads {}
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      dict set keep [$buffer getName] 1
      set in_net [[$buffer findITerm Y] getNet]
    }
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set out_feed $out_bterm
    foreach iterm [[$out_bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set keep [[$iterm getInst] getName] 1
        set out_feed [[$iterm getInst] findITerm A]
      }
    }
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend ports [list [$box yCenter] $index $in_net $out_feed [$box xCenter]]
  }
  set ports [lsort -real -index 0 $ports]

  # Old chains off
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      $si disconnect
      lappend old_nets $net
    }
  }
  foreach port $ports {
    set out_feed [lindex $port 3]
    set net [$out_feed getNet]
    if {$net ne "NULL"} {
      $out_feed disconnect
      lappend old_nets $net
    }
  }
  foreach net [lsort -unique $old_nets] {
    if {![catch {$net getName}]} {
      remove_dead_buffers $net $keep
    }
  }

  # Walk of the tree, cut into chains of equal length
  set order {}
  tree_walk root $children $centres [list [lindex $ports 0 4] [lindex $ports 0 0]] order
  set count [llength $chain_indices]
  set length [expr {int(ceil(double([llength $order]) / $count))}]
  set segments {}
  for {set first 0} {$first < [llength $order]} {incr first $length} {
    set segment [lrange $order $first [expr {$first + $length - 1}]]
    set sum_y 0
    foreach flop $segment {
      set sum_y [expr {$sum_y + [lindex [location_of $flop] 1]}]
    }
    lappend segments [list [expr {double($sum_y) / [llength $segment]}] $segment]
  }
  set segments [lsort -real -index 0 $segments]

  set out [open $chain_file w]
  foreach port $ports segment $segments {
    lassign $port pin_y index in_net out_feed pin_x
    set members [lindex $segment 1]

    # Start at the end nearer the pin
    lassign [location_of [lindex $members 0]] x0 y0
    lassign [location_of [lindex $members end]] x1 y1
    if {abs($x1 - $pin_x) + abs($y1 - $pin_y) < abs($x0 - $pin_x) + abs($y0 - $pin_y)} {
      set members [lreverse $members]
    }

    set members [end_off_synchronizers $members $no_end_patterns $index]
    $out_feed connect [connect_chain $in_net $members]

    puts $out "chain $index scan_in\[$index\] scan_out\[$index\] [llength $members]"
    foreach flop $members {
      puts $out "  [$flop getName]"
    }
  }
  close $out
}
