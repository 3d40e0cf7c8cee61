# Slice floorplan: outline, keep-out, SRAM block, pins and power grid

set block [ord::get_db_block]

# Outline from the netlist
set scan_growth 0.0
foreach inst [$block getInsts] {
  set scan_name [scan_master_for [[$inst getMaster] getName]]
  if {$scan_name ne ""} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    set scan_growth [expr {$scan_growth + [microns [expr {[$scan_master getWidth] - [[$inst getMaster] getWidth]}]] * [microns [$scan_master getHeight]]}]
  }
}
set srams [find_instances_of $sram_master]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set macro_area [expr {[llength $srams] * $sram_width * $sram_height}]

# Taps take one cell every 25 um of row plus two end caps a row segment
set tap_share 0.025
set cell_area [expr {([standard_cell_area] + $scan_growth) * (1.0 + $tap_share)}]
set needed [expr {($cell_area + $macro_area) / $utilization}]

proc slice_outline {width} {
  global aspect_ratio keepout_share core_margin
  set height [snap_up [expr {$width * $aspect_ratio}] 0.54]
  set keepout [snap_up [expr {sqrt($keepout_share * $width * $height)}] 0.54]
  set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - ($keepout - $core_margin) ** 2}]
  return [list $width $height $keepout $core]
}

# Smallest 3:2 outline that holds the cells and lets two slices and a channel
# put each keep-out centre under a site of the bump array. The top's die
# height moves in steps of the outline grid, and so does the span here.
proc bump_offset {height keepout} {
  global bump_pitch horizontal_channel_range outline_grid
  lassign $horizontal_channel_range channel_low channel_high
  set best 1e9
  for {set channel $channel_low} {$channel <= $channel_high} {set channel [expr {$channel + 0.27}]} {
    set die_height [snap_up [expr {2 * $height + $channel}] $outline_grid]
    if {$die_height - 2 * $height > $channel_high} {
      continue
    }
    set span [expr {$die_height - $keepout}]
    set error [expr {abs($span - $bump_pitch * round($span / $bump_pitch)) / 2.0}]
    set best [expr {min($best, $error)}]
  }
  return $best
}

# A speed grade that keeps another grade's footprint takes its outline as
# given. Otherwise a slice that the array takes only at a much larger outline
# has outgrown the floorplan, so the flow stops rather than miss the
# utilization target.
if {[info exists fixed_outline]} {
  lassign $fixed_outline width fixed_height
  lassign [slice_outline $width] width height keepout core
  if {abs($height - $fixed_height) > 1e-6} {
    error "a width of $width um gives a slice $height um high, not $fixed_height"
  }
} else {
  set width [snap_up [expr {sqrt($needed / ($aspect_ratio - $keepout_share))}] 0.054]
  while {1} {
    lassign [slice_outline $width] width height keepout core
    if {$core >= $needed && [bump_offset $height $keepout] <= $monitor_offset_limit - $monitor_offset_margin} {
      break
    }
    if {($cell_area + $macro_area) / $core < $utilization - $utilization_tolerance} {
      error [format "no outline within %.1f points of %.0f %% utilization puts the monitor sites on the bump array (%.0f um2 of cells and macros): bring the slice back with the window depth" \
        [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}] [expr {$cell_area + $macro_area}]]
    }
    set width [expr {$width + 0.054}]
  }
}
set width [format %.3f $width]
set height [format %.3f $height]
puts [format "Slice outline %.3f x %.3f um, keep-out %.2f um, utilization %.1f %%, monitor offset %.2f um" \
  $width $height $keepout [expr {100.0 * ($cell_area + $macro_area) / $core}] [bump_offset $height $keepout]]

# The core is an L, so that no row, tap or rail enters the keep-out. Its notch
# stands one row below the keep-out, because a rail on the keep-out's edge
# would be cut by the obstruction and leave the row beneath it floating.
set core_right [expr {$width - $core_margin}]
set core_top [expr {$height - $core_margin}]
set keepout_bottom [expr {$height - $keepout}]
set notch_bottom [expr {$keepout_bottom - 0.27}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width 0 $width $height 0 $height] \
  -core_area [list $core_margin $core_margin $core_right $core_margin $core_right $core_top \
                $keepout $core_top $keepout $notch_bottom $core_margin $notch_bottom]
source $platform_dir/openRoad/make_tracks.tcl

# Monitor keep-out in the north-west corner
create_keepout 0 $keepout_bottom $keepout $height $keepout_layers
set record [open [stage_dir floorplan]/keepout.txt w]
puts $record "0 $keepout_bottom $keepout $height"
close $record

# SRAM block at the south end of the west edge, two columns of two. Both
# columns are mirrored so that their pins on the west side of the master face
# east toward the bucket controller. Positions keep the M4 pins on track.
# Stacked without a gap, the supply strips on the SRAM edges (VDD on top, VSS
# below) stand 48 nm apart, which breaks the M4 spacing rule.
set column_x [list $core_margin [expr {$core_margin + $sram_width + $sram_column_gap}]]
set row_y [list [snap_up $core_margin 0.048] [snap_up [expr {$core_margin + $sram_height + $sram_row_gap}] 0.048]]
set index 0
foreach sram $srams {
  set x [lindex $column_x [expr {$index / 2}]]
  set y [lindex $row_y [expr {$index % 2}]]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY -exact
  incr index
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins on the spine edge: outputs low, clock and test in the middle, inputs high
# A grade that keeps another grade's pins places each where that one has it.
if {[info exists pin_placement]} {
  place_pins_from $pin_placement
} else {
  set outputs {deq_* drop_* vtime*}
  set controls {clk rst_n bist_* scan_* test_mode}
  set inputs {enq_* cfg_*}
  set bands [list $outputs 0.12 0.45 $controls 0.45 0.55 $inputs 0.55 0.88]
  foreach {patterns low high} $bands {
    set ports [get_ports $patterns]
    set_io_pin_constraint -pin_names $ports \
      -region $pin_edge:[expr {$low * $height}]-[expr {$high * $height}]
  }
  place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
# M2 doubles the M1 rails, so that no via stack lands beside a signal's V1 on a
# bare rail: the deck's V1 corner spacing (V1.S.3), which the router does not
# check, failed there.
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
