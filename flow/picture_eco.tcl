# Layout picture of an ECO stage, with the cells that the ECO added
# highlighted

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_technology
foreach view $block_views {
  read_lef [lindex $view 0]
}
read_def $::env(DEF_FILE)

select -type Inst -name $::env(HIGHLIGHT) -highlight 0

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_FILE)
