# Slice clock tree

set_wire_rc -clock -layer M5

# The SRAM clock pins are taken off the net while the tree is built and then
# hung on the leaf net of the nearest flop. Left on the net, the tree builder
# gives them a macro tree of their own that clocks them well before the flops,
# which then costs hold buffers on every SRAM input.
set clock_net [[[lindex [find_instances_of $sram_master] 0] findITerm clk] getNet]
set sram_clock_pins {}
foreach sram [find_instances_of $sram_master] {
  set pin [$sram findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels

foreach pin $sram_clock_pins {
  lassign [location_of [$pin getInst]] sram_x sram_y
  set nearest ""
  set distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    lassign [location_of $inst] x y
    set d [expr {hypot($x - $sram_x, $y - $sram_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $inst
    }
  }
  $pin connect [[$nearest findITerm CLK] getNet]
}
