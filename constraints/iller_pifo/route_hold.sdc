# iller_pifo, extra hold margin on the input ports for the router's repair only (ps)

# Flat timing takes its port reference from a slice register, which the tree
# clocks about 40 ps before the top's own registers, and so reads hold on the
# input ports up to 15 ps worse at FF than the top alone. The router's hold
# repair therefore launches them 20 ps early. Sign-off reads func.sdc alone.
set port_clock [at_mean_arrival clk]
set_input_delay {*}$port_clock -min -20 [get_ports {enq*_valid enq*_desc* deq*_ready scan_in*}]
