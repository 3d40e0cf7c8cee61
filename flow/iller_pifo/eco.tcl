# Top timing repair

# Setup aims 15 ps past zero, because the top's tree is still to come and the
# runs from the spine to the far slices are long buffered wires.
repair_timing -setup -setup_margin 15 -repair_tns 100

# The slices' timing views carry no clock latency before their trees are
# built, so hold across the boundary keeps a margin of 10 ps.
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

repair_timing -setup -setup_margin 0 -skip_size_down
