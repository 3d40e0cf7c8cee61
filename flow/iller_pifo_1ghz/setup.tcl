# Top settings at the 1 GHz speed grade, over the 800 MHz grade's

source $flow_dir/iller_pifo/setup.tcl
