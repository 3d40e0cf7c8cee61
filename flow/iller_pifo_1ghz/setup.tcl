# Top settings at the 1 GHz speed grade, over the 800 MHz grade's

source $flow_dir/iller_pifo/setup.tcl

# Floorplan
# The top's outline, slices, banks and bump map follow from the slice's
# outline and the banks as at 800 MHz. The pins are placed where the 800 MHz
# grade has them.
