# Top floorplan: die from the bump array, slices, spine, pins and power grid

set block [ord::get_db_block]
set slice_lef_master [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$slice_lef_master getWidth]]
set slice_height [microns [$slice_lef_master getHeight]]
set record [open [file join $project_dir build $slice_level floorplan keepout.txt]]
lassign [read $record] keepout_x1 keepout_y1 keepout_x2 keepout_y2
close $record
set keepout [expr {$keepout_x2 - $keepout_x1}]

# Horizontal channel: the narrowest that puts the monitor sites on the array
# and holds the test pins on the west layers. Some slots there lie under
# supply straps, so the pins get 15% more than their count. The die height
# moves in steps of 2.16 um, a whole number of rows and of M4 tracks, so that
# rows reach the north slices and their pins stay on track.
set slots_per_micron 0.0
foreach layer $west_layers {
  set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set slots_per_micron [expr {$slots_per_micron + 1.0 / ($pin_track_step * $pitch)}]
}
set pin_channel [expr {1.15 * [llength [get_ports $test_pins]] / $slots_per_micron + 2 * $test_pin_clearance}]
lassign $horizontal_channel_range channel channel_high
while {1} {
  set die_height [snap_up [expr {2 * $slice_height + $channel}] 2.16]
  set span [expr {$die_height - $keepout}]
  set error [expr {abs($span - $bump_pitch * round($span / $bump_pitch)) / 2.0}]
  if {$error <= $monitor_offset_limit - $monitor_offset_margin && $die_height - 2 * $slice_height >= $pin_channel} {
    break
  }
  set channel [expr {$channel + 0.27}]
  if {[snap_up [expr {2 * $slice_height + $channel}] 2.16] - 2 * $slice_height > $channel_high} {
    error "no horizontal channel up to $channel_high um holds the test pins and puts the monitor sites within reach"
  }
}
set channel [expr {$die_height - 2 * $slice_height}]

# Die width: keep-out centres a whole number of bump pitches apart
set banks [find_instances_of $bank_master]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set spine_needed [expr {max($spine_minimum, 2 * $bank_width + $bank_column_gap + 2 * $bank_halo)}]
set pitches [expr {ceil((2 * $slice_width + 2 * $vertical_channel + $spine_needed - $keepout) / $bump_pitch)}]
set die_width [snap_up [expr {$pitches * $bump_pitch + $keepout}] 0.054]
set spine_left [snap_up [expr {$slice_width + $vertical_channel}] 0.054]
set spine_right [snap_down [expr {$die_width - $slice_width - $vertical_channel}] 0.054]
puts [format "Die %.3f x %.3f um, spine %.3f um, horizontal channel %.2f um" \
  $die_width $die_height [expr {$spine_right - $spine_left}] $channel]

# Rows only in the spine, so the channels stay free for routing
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
set site_width [dbu 0.054]
set spine_sites [expr {([dbu $spine_right] - [dbu $spine_left]) / $site_width}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set top [expr {$row_y + [[$row getSite] getHeight]}]
  set keep [expr {$row_y >= [dbu $core_margin] && $top <= [dbu [expr {$die_height - $core_margin}]]}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$keep} {
    odb::dbRow_create $block $name $site [dbu $spine_left] $row_y $orient HORIZONTAL $spine_sites $site_width
  }
}
source $platform_dir/openRoad/make_tracks.tcl

# Slices in the corners, port edges toward the spine. The y of each copy keeps
# its M4 pins on the top's tracks, which lie at 0.012 + 0.048 k. A pin at
# 0.012 + 0.048 k inside a mirrored copy lands at y + H - 0.012 - 0.048 k, so
# that copy needs y = 0.024 - H modulo the pitch. Half a pitch off, the router
# finds no access point on any of its pins.
set monitors {}
dict for {name place} $slice_places {
  lassign $place side end orientation
  set x [expr {$end eq "west" ? 0.0 : $die_width - $slice_width}]
  if {$side eq "north"} {
    set y [snap_down [expr {$die_height - $slice_height}] 0.048]
  } else {
    set y [expr {fmod(0.024 - fmod($slice_height, 0.048) + 0.048, 0.048)}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  set mirror_x [expr {$orientation in {MY R180}}]
  set mirror_y [expr {$orientation in {MX R180}}]
  set x1 [expr {$mirror_x ? $x + $slice_width - $keepout_x2 : $x + $keepout_x1}]
  set y1 [expr {$mirror_y ? $y + $slice_height - $keepout_y2 : $y + $keepout_y1}]
  set x2 [expr {$x1 + $keepout}]
  set y2 [expr {$y1 + $keepout}]
  foreach layer $monitor_layers {
    create_obstruction -region [list $x1 $y1 $x2 $y2] -layer $layer
  }
  lappend monitors [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# Bump map, written once the keep-outs are placed
set bump_file [stage_dir floorplan]/bump_map.csv
puts [exec tclsh $project_dir/scripts/bump_map.tcl -die "$die_width $die_height" \
  -pitch $bump_pitch -monitors $monitors -limit $monitor_offset_limit -out $bump_file]
set bump_xs {}
set bump_ys {}
set handle [open $bump_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] site net x y monitor
  lappend bump_xs $x
  lappend bump_ys $y
}
close $handle
set bump_x [tcl::mathfunc::min {*}$bump_xs]
set bump_y [tcl::mathfunc::min {*}$bump_ys]

# Flow banks in two columns against the spine's edges, spread over its middle
# half, with their pins facing each other across the spine. The logic then
# lies between the columns, and only the slices' own wires cross over a bank.
# Over a bank M6 is the only free horizontal layer. With the columns in the
# middle, logic on both sides of each column sent over 2,000 nets across it,
# which detailed routing could not fit.
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set column_x [list [snap_up $spine_left 0.054] [snap_down [expr {$spine_right - $bank_width}] 0.054]]
set orientations {MY R0}

# Each column steps inward by sites until its pins lie between two M5 tracks
# (0.012 + 0.048 k). Where a track crossed the pins, the router reached them by
# vias from above the bank, and that column's pin edge was left with over a
# thousand spacing faults after detailed routing.
set pin_box [[[[lindex $banks 0] getMaster] findMTerm {raddr_in[0]}] getBBox]
set pin_low [microns [$pin_box xMin]]
set pin_high [microns [$pin_box xMax]]
foreach column {0 1} step {0.054 -0.054} {
  for {set tries 0} {$tries < 8} {incr tries} {
    set x [lindex $column_x $column]
    if {[lindex $orientations $column] eq "MY"} {
      set low [expr {$x + $bank_width - $pin_high}]
    } else {
      set low [expr {$x + $pin_low}]
    }
    set phase [expr {fmod($low - 0.012 + 48.0, 0.048)}]
    if {$phase >= 0.006 - 1e-6 && $phase + $pin_high - $pin_low <= 0.042 + 1e-6} {
      break
    }
    lset column_x $column [expr {$x + $step}]
  }
}
set per_column [expr {[llength $banks] / 2}]
set band [expr {max($die_height / 2, $per_column * $bank_height + ($per_column - 1) * 2 * $bank_halo)}]
set band_low [expr {($die_height - $band) / 2}]
set band_step [expr {($band - $bank_height) / ($per_column - 1)}]
set index 0
foreach bank $banks {
  set column [expr {$index / $per_column}]
  set y [snap_down [expr {$band_low + ($index % $per_column) * $band_step}] 0.048]
  place_macro -macro_name [$bank getName] -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $orientations $column] -exact
  incr index
}

# No M5 over a bank's pin edge. The bank's M4 supply strips begin 24 nm
# inside its pins, and a via dropped from the first M5 track over the bank
# onto a pin shorted them (run 11).
foreach bank $banks {
  set box [$bank getBBox]
  if {[$bank getOrient] eq "MY"} {
    set edge_x2 [microns [$box xMax]]
    set edge_x1 [expr {$edge_x2 - $bank_edge_keepout}]
  } else {
    set edge_x1 [microns [$box xMin]]
    set edge_x2 [expr {$edge_x1 + $bank_edge_keepout}]
  }
  create_obstruction -region [list $edge_x1 [microns [$box yMin]] $edge_x2 [microns [$box yMax]]] -layer M5
}

cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# Pins: enqueue north, dequeue and drop south, test west in the channel
set spine_width [expr {$spine_right - $spine_left}]
set quarter [expr {$spine_width / 4}]
foreach lane {0 1 2 3} {
  set low [expr {$spine_left + $lane * $quarter}]
  set_io_pin_constraint -pin_names [get_ports enq${lane}_*] -region top:$low-[expr {$low + $quarter}]
}
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region top:[expr {$spine_middle - 1.0}]-[expr {$spine_middle + 1.0}]

set fifth [expr {$spine_width / 5}]
set south_order {deq2_* deq0_* drop_* deq1_* deq3_*}
set index 0
foreach group $south_order {
  set low [expr {$spine_left + $index * $fifth}]
  set_io_pin_constraint -pin_names [get_ports $group] -region bottom:$low-[expr {$low + $fifth}]
  incr index
}

set pin_low [expr {$slice_height + $test_pin_clearance}]
set pin_high [expr {$die_height - $slice_height - $test_pin_clearance}]
set_io_pin_constraint -pin_names [get_ports $test_pins] -region left:$pin_low-$pin_high
# A grade that keeps another grade's pins places each where that one has it
if {[info exists pin_placement]} {
  place_pins_from $pin_placement
} else {
  place_pins -hor_layers $west_layers -ver_layers $north_layers -min_distance $pin_track_step -min_distance_in_tracks
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M9 and M8 pairs centred under each bump column and row, more between them
proc bump_strap {layer settings bump origin} {
  set width [dict get $settings width]
  set spacing [dict get $settings spacing]
  set pitch [dict get $settings pitch]
  set offset [expr {fmod($bump - $spacing / 2 - $width - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  add_pdn_stripe -grid spine -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_boundary -allow_out_of_core
}

# M5 and M7 pairs as far from the bank columns' pin edges as their pitch
# allows, because every bank pin is reached on M4 or M5 within a track or two
# of that edge. The offset of such a pair is the centre of its first strap.
proc clear_strap {layer settings edges} {
  set width [dict get $settings width]
  set spacing [dict get $settings spacing]
  set pitch [dict get $settings pitch]
  set best_offset 0.0
  set best -1e9
  for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + 0.054}]} {
    set clearance 1e9
    foreach edge $edges {
      set distance [expr {fmod($edge - $offset - ($width + $spacing) / 2 + 1000 * $pitch, $pitch)}]
      set distance [expr {min($distance, $pitch - $distance) - $width - $spacing / 2}]
      set clearance [expr {min($clearance, $distance)}]
    }
    if {$clearance > $best} {
      set best $clearance
      set best_offset $offset
    }
  }
  add_pdn_stripe -grid spine -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $best_offset
}

# M2 doubles the M1 rails, as in the slice, so that no via stack lands beside
# a signal's V1 on a bare rail (V1 corner spacing, which the router does not
# check).
define_pdn_grid -name spine
add_pdn_stripe -grid spine -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid spine -layer M2 -width $rail_width -followpins
set pin_edges [list [expr {[lindex $column_x 0] + $bank_width}] [lindex $column_x 1]]
clear_strap M5 $m5_strap $pin_edges
add_pdn_stripe -grid spine -layer M6 {*}$m6_strap
clear_strap M7 $m7_strap $pin_edges
bump_strap M8 $m8_strap $bump_y $core_margin
bump_strap M9 $m9_strap $bump_x $spine_left
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# M7 straps across each slice onto its M6 supply pins
define_pdn_grid -name slices -macro -cells $slice_master -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width [dict get $m7_strap width] \
  -spacing [dict get $m7_strap spacing] -pitch [dict get $m7_strap pitch] -offset $slice_m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

define_pdn_grid -name banks -macro -cells $bank_master -halo [lrepeat 4 $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
