# iller_pifo, memory BIST mode, at the period of the speed grade that sources it (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test clock
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 38 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Test controls
# Scan shift and the clock gates' test enable are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Clock gates gate normally only while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# BIST ownership of the flow banks
# The sequencer's registered active selects the bank multiplexers. Its flop has
# only an inverted output, so QN at 0 puts every bank on the BIST side.
set_case_analysis 0 [get_pins {u_mbist.active$*/QN}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The flow banks have a typical view only, so their own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ingress pipes, north edge
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 560 [get_ports {enq*_valid enq*_desc*}]
set_input_delay {*}$core_clock -min 0 [get_ports {enq*_valid enq*_desc*}]
set_output_delay {*}$core_clock -max 560 [get_ports enq*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports enq*_ready]

# Egress scheduler, south edge
set_input_delay {*}$core_clock -max 625 [get_ports deq*_ready]
set_input_delay {*}$core_clock -min 0 [get_ports deq*_ready]
set_output_delay {*}$core_clock -max 625 [get_ports {deq*_valid deq*_entry* drop_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {deq*_valid deq*_entry* drop_*}]

# Core reset
set_input_delay {*}$core_clock 0 [get_ports rst_n]
# rst_n reaches only the reset synchronizer, so one core period bounds it.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# Its release is synchronized, so it has no hold check at the pin.
set_false_path -hold -from [get_ports rst_n]

# Test access port, west edge
# The tester drives tms and tdi on the falling edge of tck and samples tdo a
# quarter period before the next rising edge.
set tap_clock [at_mean_arrival tck]

set_input_delay {*}$tap_clock -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -max 10000 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]

set_input_delay {*}$tap_clock 0 [get_ports trst_n]
# trst_n clears the TAP asynchronously and is bounded like rst_n.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports trst_n]
# tms holds the TAP in Test-Logic-Reset while trst_n is released, so the
# release needs no hold check.
set_false_path -hold -from [get_ports trst_n]

# Scan pins, west edge
# Scan pins carry data only while shifting. Here they take the dequeue ports'
# 625 ps each way, so that no port is left untimed.
set_input_delay {*}$core_clock -max 625 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 625 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Crossings between tck and clk
# The BIST run bit enters clk through a two-flop synchronizer. Its first stage
# is bounded to one core period, without clock latency.
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks tck] -to [get_pins {u_run_sync.stage1*/D}]
# That first stage may resolve either way, so it has no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_pins {u_run_sync.stage1*/D}]
# The BIST status enters tck through synchronizers in the TAP, bounded the same way.
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_tap.u_status_sync.stage1*/D}]
# Nor do the status synchronizers' first stages get a hold check.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_tap.u_status_sync.stage1*/D}]
