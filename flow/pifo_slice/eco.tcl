# Slice timing repair

# Setup aims 10 ps past zero, which the clock tree and the routed wires can
# take back without reopening the slice.
repair_timing -setup -setup_margin 10 -repair_tns 100

# Flat timing reads hold inside the slice 4 to 6 ps worse than the slice
# alone, and every SRAM input needs about 50 ps of it, so hold is padded to
# 12 ps. The cap on buffers keeps the outline's utilization near its target.
repair_timing -hold -hold_margin 12 -max_buffer_percent 10

# Setup again, for what the hold buffers took
repair_timing -setup -setup_margin 0 -skip_size_down
