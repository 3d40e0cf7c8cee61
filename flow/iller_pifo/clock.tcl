# Top clock tree

set_wire_rc -clock -layer $clock_wire_layer

# The bank clock pins come off the net while the tree is built and are then
# hung on the register tree, as in the slice. The slices stay on the net.
# Each slice clk pin is a sink whose insertion delay the tree builder takes
# from the slice's timing view, so that the registers on the two sides of a
# slice boundary are clocked together.
set detached [detach_clock_pins $clock_detached_masters]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit

hang_on_register_tree $detached $clock_root_buffer
