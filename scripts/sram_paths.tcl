# Worst slack through every SRAM pin of a level, at one corner

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/$level/setup.tcl

# A top's slice views come from the stage that SLICE_VIEW_STAGE names
if {[info exists slice_master] && [info exists ::env(SLICE_VIEW_STAGE)]} {
  set slice_dir [file join $project_dir build $slice_level $::env(SLICE_VIEW_STAGE)]
  set block_views [list [list $slice_dir/$slice_master.lef [dict create \
    slow $slice_dir/${slice_master}_slow.lib \
    typical $slice_dir/${slice_master}_typical.lib \
    fast $slice_dir/${slice_master}_fast.lib]]]
}

set corner $::env(CORNER)
read_technology
read_libraries $corner
read_block_views $corner
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
apply_derates
read_spef $::env(SPEF_FILE)

# Slacks come in the library's unit, ps. Read pins carry the path from the SRAM's clock to the flops, input pins
# end the paths from the flops to the SRAM
set out [open $::env(REPORT) w]
puts $out [join {level corner instance pin direction setup_ps hold_ps} \t]
foreach master $macro_masters {
  foreach inst [find_instances_of $master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {[string match -nocase *clk* [$mterm getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/[$mterm getName]]
      set direction [expr {[$iterm isOutputSignal] ? "read" : "input"}]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      puts $out [join [list $level $corner [string map {\\ ""} [$inst getName]] [$mterm getName] $direction \
        [format %.1f $setup] [format %.1f $hold]] \t]
    }
  }
}
close $out
