# pifo_slice, scan shift mode, at the period of the speed grade that sources it (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every clock gate open, so each chain shifts on every edge.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Spine interface
# The functional ports keep their budgets from the functional mode.
set spine_clock [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n enq_valid enq_entry* enq_clamp deq_ready drop_ready cfg_valid cfg_reg* cfg_value* bist_run}]
set_input_delay {*}$spine_clock -max $spine_budget $spine_inputs
set_input_delay {*}$spine_clock -min 0 $spine_inputs

set spine_outputs [get_ports {enq_ready deq_valid deq_entry* drop_valid drop_flow* drop_length* drop_handle* drop_clamp cfg_ack cfg_accept cfg_width* vtime* bist_done bist_fail}]
set_output_delay {*}$spine_clock -max $spine_budget $spine_outputs
set_output_delay {*}$spine_clock -min 0 $spine_outputs

# Scan interface
# The tester gets 3 ns each way at the top's west pins and the top's wire
# between those pins and the slice 1 ns, which leaves the slice 6 ns of the
# 10 ns shift period.
set_input_delay {*}$spine_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$spine_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$spine_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$spine_clock -min 0 [get_ports scan_out*]
