# pifo_slice, functional mode, at the period of the speed grade that sources it (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Scan shift and the clock gates' test enable are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Clock gates gate normally only while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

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
# Every slice port has a register next to its pin and another in the spine.
# The speed grade gives the top its share of each path across the boundary
# as spine_budget, against the mean clock arrival. The slice keeps the rest
# for the pin buffer, the short wire to the port register and its setup (or
# its clock-to-output).
set spine_clock [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n enq_valid enq_entry* enq_clamp deq_ready drop_ready cfg_valid cfg_reg* cfg_value* bist_run}]
set_input_delay {*}$spine_clock -max $spine_budget $spine_inputs
set_input_delay {*}$spine_clock -min 0 $spine_inputs

set spine_outputs [get_ports {enq_ready deq_valid deq_entry* drop_valid drop_flow* drop_length* drop_handle* drop_clamp cfg_ack cfg_accept cfg_width* vtime* bist_done bist_fail}]
set_output_delay {*}$spine_clock -max $spine_budget $spine_outputs
set_output_delay {*}$spine_clock -min 0 $spine_outputs

# Scan interface
# Scan pins carry data only while shifting. Here they take the spine budget,
# so that no port is left untimed.
set_input_delay {*}$spine_clock -max $spine_budget [get_ports scan_in*]
set_input_delay {*}$spine_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$spine_clock -max $spine_budget [get_ports scan_out*]
set_output_delay {*}$spine_clock -min 0 [get_ports scan_out*]
