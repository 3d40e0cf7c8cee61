# Top settings by stage

set design iller_pifo
set slice_master pifo_slice
set slice_stage final
# The slice of the same speed grade as this level
set slice_level [string map {iller_pifo pifo_slice} $level]
set slice_dir [file join $project_dir build $slice_level $slice_stage]
set block_views [list [list $slice_dir/$slice_master.lef [dict create \
  slow $slice_dir/${slice_master}_slow.lib \
  typical $slice_dir/${slice_master}_typical.lib \
  fast $slice_dir/${slice_master}_fast.lib]]]

# Floorplan
set slice_places {
  u_slice0 {north west R0}
  u_slice1 {north east MY}
  u_slice2 {south west MX}
  u_slice3 {south east R180}
}
set vertical_channel 10.0
set horizontal_channel_range {3.0 12.0}
set spine_minimum 40.0
set core_margin 0.54
set bank_master fakeregfile_128x64
set bank_halo 1.08
# Strip inside each bank's pin edge kept free of M5, one and a half M5 pitches (0.048 um each)
set bank_edge_keepout 0.072
set tap_master TAPCELL_ASAP7_75t_L
# Least room between the bank columns, which holds the lanes and the read and
# write multiplexers of all eight banks
set bank_column_gap 19.44
set bump_pitch 48.0
set monitor_offset_limit 5.0
# The outline search keeps this much below the limit for the snapping of the
# die to rows and tracks. The bump map checks the limit itself.
set monitor_offset_margin 0.5
set monitor_layers {M7 M8 M9}

# Pins
set north_layers {M5 M7}
set west_layers {M4 M6}
set test_pins {tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*}
set test_pin_clearance 0.5
# Pins may take every track, because the 51 test pins share a channel of
# about 3 um between the west slices.
set pin_track_step 1
# Both grades place every pin at the shape that the pin placer gave it in
# release 1.4, so that the footprint stays. The placer follows the netlist,
# and the RTL repair of release 1.6 moved 455 of the 608 pins (run 38).
set pin_placement $flow_dir/iller_pifo/pins.txt

# Power grid
set rail_width 0.018
# The spine's cells draw far less current per area than the slice's window,
# so its M5 and M6 straps stand twice as far apart as the slice's. That leaves
# tracks and fewer via stacks around the bank columns, where routing is tight.
set m5_strap {width 0.216 spacing 0.096 pitch 8.64}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16}
set m7_strap {width 0.544 spacing 0.16 pitch 8.64}
set slice_m7_offset 2.16
set m8_strap {width 1.6 spacing 1.6 pitch 12.0}
set m9_strap {width 1.6 spacing 1.6 pitch 12.0}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# Placement
set port_buffer_cell BUFx4_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7
# RVT stays with the clock gates that the netlist brings. Placement's repairs
# otherwise move LVT cells with spare slack to RVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
# The kit's RC script gives M8 and M9 no resistance, and the grid analysis
# stops without it. Resistance follows the extraction rules, capacitance M7.
set extra_layer_rc {M8 8.4e-3 1.47e-1 M9 8.9e-3 1.47e-1}
# The spine is about a third full. At 0.6 the lanes and bank multiplexers
# were packed around the bank columns beyond what detailed routing can fill.
set place_density 0.40

# Scan
set scan_chain_indices {16 17 18 19 20 21}
set scan_chain_limit 1000
set scan_excluded {}
set scan_no_chain_end {*stage1*}
set scan_band_height 5.0
set scan_enable_port scan_en
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
# Chains are stitched again in the order of the clock tree once it stands
set scan_chains_after_tree 1

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 25
set clock_detached_masters {fakeregfile_128x64}

# Repair after the tree
# Ports held constant by every mode's case analysis, freed while slew and
# load are repaired
set test_control_ports {scan_en test_mode}
set cts_setup_margin 15
set cts_hold_margin 10
# The tree leaves over 2,000 hold misses against the slices' views and the
# banks, and 10% of the cells in buffers did not cover them.
set hold_buffer_limit 15

# Routing
# No limit asks for the router's buffers against crosstalk on the nets into
# and over the slices, which were a sixth of the top's cells
set crosstalk_repair 0
set route_setup_margin 5
# Sign-off read slews up to 8% over the limit on nets that the repair had
# left just under it on the global routes
set route_slew_margin 10
set route_hold_margin 8
# Hold repair fixes ends under the margin and pads no others
set hold_padding 0
# Flat timing reads hold on the input ports up to 15 ps worse at FF than the
# top alone, so their repair after global routing starts from an earlier
# launch (the constraint file says why).
set route_hold_sdc constraints/iller_pifo/route_hold.sdc

# Fill
# Fill cells in every flavour, since a gap next to an SLVT cell takes an SLVT filler
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
