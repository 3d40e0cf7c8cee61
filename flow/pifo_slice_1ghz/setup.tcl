# Slice settings at the 1 GHz speed grade, over the 800 MHz grade's

source $flow_dir/pifo_slice/setup.tcl

# Floorplan
# The grade keeps the 800 MHz slice's outline, and with it the keep-out, the
# SRAM places, the pins and the grid, so the utilization follows the netlist.
set fixed_outline {90.72 136.08}
set pin_placement $flow_dir/pifo_slice_1ghz/pins.txt
