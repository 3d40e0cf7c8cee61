# SRAM test bypass, a functional ECO on a level's routed database
#
# Each SRAM's read pins get a multiplexer (an AO22 on test_mode and its
# inverse) in front of the logic that they fed, whose other input is the write
# data at the SRAM's pins, with the enable and address pins folded in by XOR
# gates. Nothing that was placed before moves.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# The top is timed against the slice after its own ECO, unless
# SLICE_VIEW_STAGE names another stage of the slice
if {[info exists slice_master]} {
  set slice_view_stage [expr {[info exists ::env(SLICE_VIEW_STAGE)] ? $::env(SLICE_VIEW_STAGE) : "sram_bypass"}]
  set slice_dir [file join $project_dir build $slice_level $slice_view_stage]
  set block_views [list [list $slice_dir/$slice_master.lef [dict create \
    slow $slice_dir/${slice_master}_slow.lib \
    typical $slice_dir/${slice_master}_typical.lib \
    fast $slice_dir/${slice_master}_fast.lib]]]
}

read_technology
read_corner_libraries
read_db $build_dir/final/final.odb
read_constraints_on_tree
apply_layout_settings

set block [ord::get_db_block]
set db [ord::get_db]
set dir [stage_dir sram_bypass]

# Pins of each SRAM kind
# Each folded pin goes into a read bit that reaches a functional flop. The
# bank's mask select is the one net on wmask_in[45:32].
set read_pin [dict create fakeram_256x64 rd_out fakeregfile_128x64 rdata_out]
set write_pin [dict create fakeram_256x64 wd_in fakeregfile_128x64 wdata_in]
set folded_pins [dict create \
  fakeram_256x64 {ce_in we_in addr_in[0] addr_in[1] addr_in[2] addr_in[3] addr_in[4] addr_in[5] addr_in[6]
    addr_in[7]} \
  fakeregfile_128x64 {wen_in waddr_in[0] waddr_in[1] waddr_in[2] waddr_in[3] waddr_in[4] waddr_in[5] waddr_in[6]
    ren_in raddr_in[0] raddr_in[1] raddr_in[2] raddr_in[3] raddr_in[4] raddr_in[5] raddr_in[6] wmask_in[32]}]
set data_bits 64

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Select source
# test_mode's net behind the port buffer where the level has one, since
# sign-off wants a buffer between every port and the logic
set select_source [[$block findBTerm test_mode] getNet]
set port_loads {}
foreach iterm [$select_source getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  foreach iterm [[[lindex $port_loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set select_source [$iterm getNet]
    }
  }
}
puts "Select source: [$select_source getName]"

# Everything placed so far stays where it is
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

# Released slack of every read pin, on the released parasitics
read_spef $build_dir/final/final.spef
set released_slack [dict create]
foreach master [dict keys $read_pin] {
  foreach sram [find_instances_of $master] {
    for {set bit 0} {$bit < $data_bits} {incr bit} {
      set pin [get_pins "[$sram getName]/[dict get $read_pin $master]\[$bit\]"]
      dict set released_slack [$sram getName] $bit [get_property $pin slack_max]
    }
  }
}

set touched_nets [dict create [$select_source getName] $select_source]
set added [dict create]

# One buffer beside the select source's driver feeds every root buffer, so
# that test_mode's own net, and a slice's test_mode pin at the top, gain one
# load and no wire. Hung on it directly, the slice's four roots raised the
# pin's load from 2.8 to 28 fF and broke the slew limit on the top's
# test_mode net.
set source_master [$db findMaster BUFx8_ASAP7_75t_L]
set source_location {}
foreach bterm [$select_source getBTerms] {
  lassign [$bterm getFirstPinLocation] found x y
  if {$found} {
    set source_location [list $x $y]
  }
}
foreach iterm [$select_source getITerms] {
  if {[$iterm isOutputSignal]} {
    set source_location [pin_center $iterm]
  }
}
if {$source_location eq ""} {
  error "no driver found on [$select_source getName]"
}
dict incr added [$source_master getName]
set source_buffer [new_cell $source_master bypass_select_source {*}$source_location]
set source_net [odb::dbNet_create $block bypass_select_source_net]
connect_pin $source_buffer A $select_source
connect_pin $source_buffer Y $source_net

proc add_cell {master name x y} {
  global added
  dict incr added [$master getName]
  return [new_cell $master $name $x $y]
}

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# Position beside an SRAM pin, just outside the SRAM's edge
proc beside_pin {sram iterm} {
  set box [$sram getBBox]
  lassign [pin_center $iterm] x y
  if {$x < [$box xCenter]} {
    return [list [expr {[$box xMin] - [dbu 1.0]}] $y]
  }
  return [list [expr {[$box xMax] + [dbu 1.0]}] $y]
}

# Loads of a net in groups of pins within cluster_reach of the group's first
proc load_clusters {net skip reach} {
  set clusters {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip || ![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_center $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cx cy members
      if {abs($x - $cx) + abs($y - $cy) <= $reach} {
        lset clusters $index 2 [concat $members [list [list $iterm $x $y]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list [list $iterm $x $y]]]
    }
  }
  return $clusters
}

# Groups of at most size members, {inst x y} each, split across the longer
# side until they fit
proc split_groups {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [split_groups [lrange $sorted $half end] $size]]
}

# A read bit whose released slack is under remote_slack gets a multiplexer
# beside each group of its loads. Any other bit's multiplexer sits at the
# SRAM's edge beside the write pin, so that the write net gains no wire, and
# drives the read net's wire itself, which costs up to about 125 ps at the
# slow corner where a read net crosses the spine.
# A remote multiplexer takes its bypass data through a buffer at the write
# pin, so that the write net gains no wire either.
set remote_slack 150.0
set cluster_reach [dbu 5.0]
set select_group_size 16

set edge_mux_master [$db findMaster AO22x2_ASAP7_75t_L]
set remote_mux_master [$db findMaster AO22x1_ASAP7_75t_L]
set strong_remote_mux_master [$db findMaster AO22x2_ASAP7_75t_L]
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
set fold_master [$db findMaster XOR2x1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set inverter_master [$db findMaster INVx4_ASAP7_75t_L]

foreach master [dict keys $read_pin] {
  foreach sram [find_instances_of $master] {
    set prefix [regsub {\.u_(ram|regfile)$} [$sram getName] ""]
    set folds [dict get $folded_pins $master]
    # Cells that take the select or its inverse: {cell x y select_pin inverse_pin}
    set selected {}

    for {set bit 0} {$bit < $data_bits} {incr bit} {
      set read_iterm [$sram findITerm "[dict get $read_pin $master]\[$bit\]"]
      set write_iterm [$sram findITerm "[dict get $write_pin $master]\[$bit\]"]
      set read_net [$read_iterm getNet]
      set write_net [$write_iterm getNet]
      if {$read_net eq "NULL" || $write_net eq "NULL"} {
        error "[$sram getName] bit $bit has no read or no write net"
      }
      touch $read_net
      touch $write_net
      set remote [expr {[dict get $released_slack [$sram getName] $bit] < $remote_slack}]

      # Bypass data: the write net, or its XOR with a folded pin beside that pin
      set bypass_net $write_net
      if {$bit < [llength $folds]} {
        set folded_iterm [$sram findITerm [lindex $folds $bit]]
        set folded_net [$folded_iterm getNet]
        if {$folded_net eq "NULL"} {
          error "[$sram getName] [lindex $folds $bit] has no net"
        }
        touch $folded_net
        set fold [add_cell $fold_master $prefix.bypass_fold_$bit {*}[beside_pin $sram $folded_iterm]]
        set bypass_net [odb::dbNet_create $block $prefix.bypass_fold_${bit}_net]
        connect_pin $fold A $write_net
        connect_pin $fold B $folded_net
        connect_pin $fold Y $bypass_net
      } elseif {$remote} {
        set tap [add_cell $tap_master $prefix.bypass_tap_$bit {*}[beside_pin $sram $write_iterm]]
        set bypass_net [odb::dbNet_create $block $prefix.bypass_tap_${bit}_net]
        connect_pin $tap A $write_net
        connect_pin $tap Y $bypass_net
      }

      # The SRAM pin moves to a net of its own, which feeds the multiplexers
      set array_net [odb::dbNet_create $block $prefix.bypass_array_$bit]
      $read_iterm disconnect
      $read_iterm connect $array_net
      if {$remote} {
        set clusters [load_clusters $read_net $read_iterm $cluster_reach]
      } else {
        set clusters [list [concat [beside_pin $sram $write_iterm] [list {}]]]
      }
      if {[llength $clusters] == 0} {
        error "[$sram getName] read bit $bit has no load"
      }
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] x y members
        if {$index == 0} {
          set name $prefix.bypass_mux_$bit
          set out_net $read_net
        } else {
          set name $prefix.bypass_mux_${bit}_$index
          set out_net [odb::dbNet_create $block $prefix.bypass_read_${bit}_$index]
        }
        if {$index > 0} {
          foreach member $members {
            set load [lindex $member 0]
            $load disconnect
            $load connect $out_net
          }
        }
        if {$remote} {
          lassign [centroid [lmap member $members {lrange $member 1 2}]] x y
          set mux [add_cell [expr {[llength $members] > 2 ? $strong_remote_mux_master : $remote_mux_master}] $name $x $y]
        } else {
          set mux [add_cell $edge_mux_master $name $x $y]
        }
        connect_pin $mux A1 $array_net
        connect_pin $mux B1 $bypass_net
        connect_pin $mux Y $out_net
        lappend selected [list $mux $x $y B2 A2]
      }
    }

    # Select and its inverse, one buffer and one inverter for each group of
    # the cells that take them, fed from a root buffer beside them
    set root_net [odb::dbNet_create $block $prefix.bypass_select_root_net]
    set drivers {}
    set group 0
    foreach members [split_groups $selected $select_group_size] {
      lassign [centroid [lmap member $members {lrange $member 1 2}]] x y
      set buffer [add_cell $buffer_master $prefix.bypass_select_$group $x $y]
      set inverter [add_cell $inverter_master $prefix.bypass_select_n_$group $x $y]
      set select_net [odb::dbNet_create $block $prefix.bypass_select_${group}_net]
      set select_n_net [odb::dbNet_create $block $prefix.bypass_select_n_${group}_net]
      connect_pin $buffer A $root_net
      connect_pin $buffer Y $select_net
      connect_pin $inverter A $root_net
      connect_pin $inverter Y $select_n_net
      foreach member $members {
        lassign $member cell - - select_pin inverse_pin
        if {$select_pin ne ""} {
          connect_pin $cell $select_pin $select_net
        }
        if {$inverse_pin ne ""} {
          connect_pin $cell $inverse_pin $select_n_net
        }
      }
      lappend drivers [list $x $y]
      incr group
    }
    lassign [centroid $drivers] x y
    set root [add_cell $buffer_master $prefix.bypass_select_root $x $y]
    connect_pin $root A $source_net
    connect_pin $root Y $root_net
  }
}
puts "Cells added: [tcl::mathop::+ {*}[dict values $added]] ($added)"

# Legalize the new cells alone, then give back the old cells' status
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
filler_placement $fill_cells
global_connect

# Reroute every net whose pins changed
global_route -start_incremental
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
repair_antennas
detailed_route -output_drc $dir/route_drc.rpt -verbose 1
check_antennas -report_file $dir/antenna.rpt
check_placement -verbose
write_stage sram_bypass

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/sram_bypass.spef
read_spef $dir/sram_bypass.spef
write_corner_slack $dir/slack_routed.rpt

# Setup misses that the bypass leaves
# Each cell on a path under swap_margin at the slow corner that is not yet
# SLVT is swapped to its SLVT twin. The twin has the same footprint and pins,
# so the routes and parasitics stay. The path's scan flops may be swapped
# too. Macros, the clock tree and the flops off the chains keep their cells.
set swap_margin 10.0

proc on_clock_net {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set swapped [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $swap_margin] {
    set start [$path_end startpoint]
    foreach pin [[$path_end path] pins] {
      if {$pin eq $start} {
        break
      }
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if {[regexp {^(DFF|ICG|DHL|DLL|ASYNC|fake|pifo)} $cell] || ![string match *_ASAP7_75t_L $cell]
          || [on_clock_net [get_full_name $inst]]} {
        continue
      }
      dict set candidates [get_full_name $inst] [string map {_ASAP7_75t_L _ASAP7_75t_SL} $cell]
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name cell} $candidates {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    dict set swapped $name $cell
  }
  puts "Round $round: [dict size $candidates] cells swapped to SLVT"
}
puts "Cells swapped to SLVT: [dict size $swapped]"
set out [open $dir/swapped_cells.txt w]
dict for {name cell} $swapped {
  puts $out "$name $cell"
}
close $out
write_stage sram_bypass
report_corner_timing $dir
