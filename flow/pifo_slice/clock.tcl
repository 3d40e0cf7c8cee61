# Slice clock tree

set_wire_rc -clock -layer $clock_wire_layer

# The SRAM clock pins are taken off the net while the tree is built and then
# hung on the leaf net of the nearest register. Left on the net, the tree
# builder gives them a macro tree of their own that clocks them well before
# the registers, which then costs hold buffers on every SRAM input.
set detached [detach_clock_pins $clock_detached_masters]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit

hang_on_register_tree $detached $clock_root_buffer
