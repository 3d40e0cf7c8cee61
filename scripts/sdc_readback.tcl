# Read a hand-off SDC back on the hand-off netlist at one corner, for check_views.py

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/$level/setup.tcl

set views $::env(VIEWS)
set corner $::env(CORNER)
set sdc $::env(SDC_FILE)

# Liberty only, from the kit and from the hand-off folder for the blocks
read_libraries $corner
foreach view $block_views {
  set master [file rootname [file tail [lindex $view 0]]]
  read_liberty $views/${master}_$corner.lib
}
read_verilog $views/$design.v
link_design $design

# Every message between the two markers counts against the SDC
puts "SDC READBACK BEGIN $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "SDC READBACK ERROR $sdc: $message"
  exit 1
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "SDC READBACK END $sdc clocks [join $clocks ,]"

# The level's own Liberty, read once the netlist is linked
set liberty $views/${design}_$corner.lib
puts "LIBERTY READBACK BEGIN $liberty"
if {[catch {read_liberty $liberty} message]} {
  puts "LIBERTY READBACK ERROR $liberty: $message"
  exit 1
}
puts "LIBERTY READBACK END $liberty"
