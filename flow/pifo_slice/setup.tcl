# Slice settings by stage

set design pifo_slice
set block_views {}

# Floorplan
set utilization 0.54
set utilization_tolerance 0.015
set aspect_ratio 1.5
set keepout_share 0.06
set keepout_layers {M1 M2 M3 M4 M5 M6}
set core_margin 0.54
set outline_grid 2.16
set sram_master fakeram_256x64
set sram_halo 1.08
set tap_master TAPCELL_ASAP7_75t_L
set sram_column_gap 7.56
set sram_row_gap 1.08

# The top puts two slices and a channel under a 48 um bump array, and the
# monitor site must sit within 5 um of each keep-out centre. We grow the slice
# until that fits, so the die never has to break the monitor rule.
set bump_pitch 48.0
set monitor_offset_limit 5.0
# The outline search keeps this much below the limit for the snapping of the
# die to rows and tracks. The bump map checks the limit itself.
set monitor_offset_margin 0.5
set horizontal_channel_range {3.0 12.0}

# Pins
set pin_layer M4
set pin_edge right

# Power grid
set rail_width 0.018
set m5_strap {-width 0.216 -spacing 0.096 -pitch 4.32 -offset 1.08}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16}

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
# RVT stays with the clock gates that the netlist brings. Placement's repairs
# otherwise move LVT cells with spare slack to RVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set extra_layer_rc {}
set place_density 0.64

# Scan
set scan_chain_indices {0 1 2 3}
set scan_chain_limit 1000
set scan_excluded {}
set scan_no_chain_end {*stage1*}
set scan_band_height 5.0
set scan_enable_port scan_en
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L

# Clock tree
# The skew limit keeps every port register within 25 ps of the mean arrival,
# inside the 30 ps that the port budgets allow.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 25
set clock_detached_masters {fakeram_256x64}

# Repair after the tree
# Flat timing reads hold inside the slice 4 to 6 ps worse than the slice
# alone, so hold keeps 12 ps in hand.
set cts_setup_margin 15
set cts_hold_margin 12
set hold_buffer_limit 10

# Routing
set route_setup_margin 5
set route_slew_margin 0
set route_hold_margin 12

# Fill
# Fill cells in every flavour, since a gap next to an SLVT cell takes an SLVT filler
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
