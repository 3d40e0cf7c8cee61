# Abstract of a routed block for the chip floorplan, from its final database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_technology
foreach view $block_views {
  read_lef [lindex $view 0]
}
read_db $build_dir/final/final.odb

# The abstract takes only the supply pins that the database holds, which are
# the stubs where the straps meet the die edge. The chip's bumps land on the
# M9 straps over the whole block, so every M8 and M9 strap becomes a pin shape
# of its net. The database is never written back.
set block [ord::get_db_block]
set strap_layers {M8 M9}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    error "supply net [$net getName] has no pin"
  }
  set added 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $strap_layers} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
  }
  puts "Abstract: $added strap shapes on [join $strap_layers /] added to pin [$net getName]"
}

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
