name,figure,value
iller_pifo,bench_busy_bank_cycles,157733
iller_pifo,bench_busy_bank_lost_transfers,3
iller_pifo,bench_busy_bank_vtime_moved,4.29469e+09
iller_pifo,bench_cycles,38242
iller_pifo,bench_forced_fixed_lost_transfers,2
iller_pifo,bench_forced_rotating_lost_transfers,0
iller_pifo,bench_throughput_fixed_forced_gpps,3.1999
iller_pifo,bench_throughput_fixed_gpps,3.2
iller_pifo,bench_throughput_gpps,3.2
iller_pifo,bench_throughput_rotating_forced_gpps,3.2
iller_pifo,bench_throughput_rotating_gpps,3.2
iller_pifo,bench_workload_end_ns,6426.2
iller_pifo,bench_workload_start_ns,1213.8
iller_pifo,cell_area_um2,5050.21
iller_pifo,core_area_um2,18188
iller_pifo,die_area_um2,73977.8
iller_pifo,excepted_endpoints,138
iller_pifo,exceptions,31
iller_pifo,hold_slack_ns,0.00871
iller_pifo,max_delays_ns,1.25
iller_pifo,period_ns,1.25
iller_pifo,power_mw,103.92
iller_pifo,setup_slack_ns,0.063816
iller_pifo,synth_cells,26081
iller_pifo,timed_endpoints,40264
iller_pifo,wire_length_um,452638
iller_pifo_1ghz,bench_busy_bank_cycles,157733
iller_pifo_1ghz,bench_busy_bank_lost_transfers,3
iller_pifo_1ghz,bench_busy_bank_vtime_moved,4.29469e+09
iller_pifo_1ghz,bench_cycles,38295
iller_pifo_1ghz,bench_forced_fixed_lost_transfers,2
iller_pifo_1ghz,bench_forced_rotating_lost_transfers,0
iller_pifo_1ghz,bench_throughput_fixed_forced_gpps,3.99988
iller_pifo_1ghz,bench_throughput_fixed_gpps,4
iller_pifo_1ghz,bench_throughput_gpps,4
iller_pifo_1ghz,bench_throughput_rotating_forced_gpps,4
iller_pifo_1ghz,bench_throughput_rotating_gpps,4
iller_pifo_1ghz,bench_workload_end_ns,5194
iller_pifo_1ghz,bench_workload_start_ns,1024
iller_pifo_1ghz,cell_area_um2,5120.83
iller_pifo_1ghz,core_area_um2,18188
iller_pifo_1ghz,die_area_um2,73977.8
iller_pifo_1ghz,excepted_endpoints,138
iller_pifo_1ghz,exceptions,31
iller_pifo_1ghz,hold_slack_ns,0.007958
iller_pifo_1ghz,max_delays_ns,1
iller_pifo_1ghz,period_ns,1
iller_pifo_1ghz,power_mw,130.868
iller_pifo_1ghz,setup_slack_ns,0.025328
iller_pifo_1ghz,synth_cells,26550
iller_pifo_1ghz,timed_endpoints,40264
iller_pifo_1ghz,wire_length_um,454686
iller_pifo_1ghz_sram_bypass,bench_busy_bank_cycles,157733
iller_pifo_1ghz_sram_bypass,bench_busy_bank_lost_transfers,3
iller_pifo_1ghz_sram_bypass,bench_busy_bank_vtime_moved,4.29469e+09
iller_pifo_1ghz_sram_bypass,bench_cycles,38295
iller_pifo_1ghz_sram_bypass,bench_forced_fixed_lost_transfers,2
iller_pifo_1ghz_sram_bypass,bench_forced_rotating_lost_transfers,0
iller_pifo_1ghz_sram_bypass,bench_throughput_fixed_forced_gpps,3.99988
iller_pifo_1ghz_sram_bypass,bench_throughput_fixed_gpps,4
iller_pifo_1ghz_sram_bypass,bench_throughput_gpps,4
iller_pifo_1ghz_sram_bypass,bench_throughput_rotating_forced_gpps,4
iller_pifo_1ghz_sram_bypass,bench_throughput_rotating_gpps,4
iller_pifo_1ghz_sram_bypass,bench_workload_end_ns,5194
iller_pifo_1ghz_sram_bypass,bench_workload_start_ns,1024
iller_pifo_1ghz_sram_bypass,cell_area_um2,5270.71
iller_pifo_1ghz_sram_bypass,core_area_um2,18188
iller_pifo_1ghz_sram_bypass,die_area_um2,73977.8
iller_pifo_1ghz_sram_bypass,excepted_endpoints,138
iller_pifo_1ghz_sram_bypass,exceptions,31
iller_pifo_1ghz_sram_bypass,hold_slack_ns,0.007925
iller_pifo_1ghz_sram_bypass,max_delays_ns,1
iller_pifo_1ghz_sram_bypass,period_ns,1
iller_pifo_1ghz_sram_bypass,power_mw,131.719
iller_pifo_1ghz_sram_bypass,setup_slack_ns,0.014715
iller_pifo_1ghz_sram_bypass,synth_cells,27787
iller_pifo_1ghz_sram_bypass,timed_endpoints,40264
iller_pifo_1ghz_sram_bypass,wire_length_um,483056
iller_pifo_sram_bypass,bench_busy_bank_cycles,157733
iller_pifo_sram_bypass,bench_busy_bank_lost_transfers,3
iller_pifo_sram_bypass,bench_busy_bank_vtime_moved,4.29469e+09
iller_pifo_sram_bypass,bench_cycles,38242
iller_pifo_sram_bypass,bench_forced_fixed_lost_transfers,2
iller_pifo_sram_bypass,bench_forced_rotating_lost_transfers,0
iller_pifo_sram_bypass,bench_throughput_fixed_forced_gpps,3.1999
iller_pifo_sram_bypass,bench_throughput_fixed_gpps,3.2
iller_pifo_sram_bypass,bench_throughput_gpps,3.2
iller_pifo_sram_bypass,bench_throughput_rotating_forced_gpps,3.2
iller_pifo_sram_bypass,bench_throughput_rotating_gpps,3.2
iller_pifo_sram_bypass,bench_workload_end_ns,6426.2
iller_pifo_sram_bypass,bench_workload_start_ns,1213.8
iller_pifo_sram_bypass,cell_area_um2,5192.32
iller_pifo_sram_bypass,core_area_um2,18188
iller_pifo_sram_bypass,die_area_um2,73977.8
iller_pifo_sram_bypass,excepted_endpoints,138
iller_pifo_sram_bypass,exceptions,31
iller_pifo_sram_bypass,hold_slack_ns,0.008678
iller_pifo_sram_bypass,max_delays_ns,1.25
iller_pifo_sram_bypass,period_ns,1.25
iller_pifo_sram_bypass,power_mw,104.573
iller_pifo_sram_bypass,setup_slack_ns,0.030766
iller_pifo_sram_bypass,synth_cells,27516
iller_pifo_sram_bypass,timed_endpoints,40264
iller_pifo_sram_bypass,wire_length_um,477816
pifo_slice,bench_busy_bank_cycles,157733
pifo_slice,bench_busy_bank_lost_transfers,3
pifo_slice,bench_busy_bank_vtime_moved,4.29469e+09
pifo_slice,bench_cycles,38242
pifo_slice,bench_forced_fixed_lost_transfers,2
pifo_slice,bench_forced_rotating_lost_transfers,0
pifo_slice,bench_throughput_fixed_forced_gpps,3.1999
pifo_slice,bench_throughput_fixed_gpps,3.2
pifo_slice,bench_throughput_gpps,3.2
pifo_slice,bench_throughput_rotating_forced_gpps,3.2
pifo_slice,bench_throughput_rotating_gpps,3.2
pifo_slice,bench_workload_end_ns,6426.2
pifo_slice,bench_workload_start_ns,1213.8
pifo_slice,cell_area_um2,3556.69
pifo_slice,core_area_um2,12101.4
pifo_slice,die_area_um2,12345.2
pifo_slice,excepted_endpoints,0
pifo_slice,exceptions,7
pifo_slice,hold_slack_ns,0.011373
pifo_slice,period_ns,1.25
pifo_slice,power_mw,17.2377
pifo_slice,setup_slack_ns,0.064629
pifo_slice,synth_cells,19314
pifo_slice,timed_endpoints,25190
pifo_slice,wire_length_um,203309
pifo_slice_1ghz,bench_busy_bank_cycles,157733
pifo_slice_1ghz,bench_busy_bank_lost_transfers,3
pifo_slice_1ghz,bench_busy_bank_vtime_moved,4.29469e+09
pifo_slice_1ghz,bench_cycles,38295
pifo_slice_1ghz,bench_forced_fixed_lost_transfers,2
pifo_slice_1ghz,bench_forced_rotating_lost_transfers,0
pifo_slice_1ghz,bench_throughput_fixed_forced_gpps,3.99988
pifo_slice_1ghz,bench_throughput_fixed_gpps,4
pifo_slice_1ghz,bench_throughput_gpps,4
pifo_slice_1ghz,bench_throughput_rotating_forced_gpps,4
pifo_slice_1ghz,bench_throughput_rotating_gpps,4
pifo_slice_1ghz,bench_workload_end_ns,5194
pifo_slice_1ghz,bench_workload_start_ns,1024
pifo_slice_1ghz,cell_area_um2,3624.66
pifo_slice_1ghz,core_area_um2,12101.4
pifo_slice_1ghz,die_area_um2,12345.2
pifo_slice_1ghz,excepted_endpoints,0
pifo_slice_1ghz,exceptions,7
pifo_slice_1ghz,hold_slack_ns,0.009623
pifo_slice_1ghz,period_ns,1
pifo_slice_1ghz,power_mw,21.7682
pifo_slice_1ghz,setup_slack_ns,0.060626
pifo_slice_1ghz,synth_cells,19465
pifo_slice_1ghz,timed_endpoints,25190
pifo_slice_1ghz,wire_length_um,202244
pifo_slice_1ghz_sram_bypass,bench_busy_bank_cycles,157733
pifo_slice_1ghz_sram_bypass,bench_busy_bank_lost_transfers,3
pifo_slice_1ghz_sram_bypass,bench_busy_bank_vtime_moved,4.29469e+09
pifo_slice_1ghz_sram_bypass,bench_cycles,38295
pifo_slice_1ghz_sram_bypass,bench_forced_fixed_lost_transfers,2
pifo_slice_1ghz_sram_bypass,bench_forced_rotating_lost_transfers,0
pifo_slice_1ghz_sram_bypass,bench_throughput_fixed_forced_gpps,3.99988
pifo_slice_1ghz_sram_bypass,bench_throughput_fixed_gpps,4
pifo_slice_1ghz_sram_bypass,bench_throughput_gpps,4
pifo_slice_1ghz_sram_bypass,bench_throughput_rotating_forced_gpps,4
pifo_slice_1ghz_sram_bypass,bench_throughput_rotating_gpps,4
pifo_slice_1ghz_sram_bypass,bench_workload_end_ns,5194
pifo_slice_1ghz_sram_bypass,bench_workload_start_ns,1024
pifo_slice_1ghz_sram_bypass,cell_area_um2,3672.6
pifo_slice_1ghz_sram_bypass,core_area_um2,12101.4
pifo_slice_1ghz_sram_bypass,die_area_um2,12345.2
pifo_slice_1ghz_sram_bypass,excepted_endpoints,0
pifo_slice_1ghz_sram_bypass,exceptions,7
pifo_slice_1ghz_sram_bypass,hold_slack_ns,0.009576
pifo_slice_1ghz_sram_bypass,period_ns,1
pifo_slice_1ghz_sram_bypass,power_mw,21.8709
pifo_slice_1ghz_sram_bypass,setup_slack_ns,0.060683
pifo_slice_1ghz_sram_bypass,synth_cells,19866
pifo_slice_1ghz_sram_bypass,timed_endpoints,25190
pifo_slice_1ghz_sram_bypass,wire_length_um,212636
pifo_slice_sram_bypass,bench_busy_bank_cycles,157733
pifo_slice_sram_bypass,bench_busy_bank_lost_transfers,3
pifo_slice_sram_bypass,bench_busy_bank_vtime_moved,4.29469e+09
pifo_slice_sram_bypass,bench_cycles,38242
pifo_slice_sram_bypass,bench_forced_fixed_lost_transfers,2
pifo_slice_sram_bypass,bench_forced_rotating_lost_transfers,0
pifo_slice_sram_bypass,bench_throughput_fixed_forced_gpps,3.1999
pifo_slice_sram_bypass,bench_throughput_fixed_gpps,3.2
pifo_slice_sram_bypass,bench_throughput_gpps,3.2
pifo_slice_sram_bypass,bench_throughput_rotating_forced_gpps,3.2
pifo_slice_sram_bypass,bench_throughput_rotating_gpps,3.2
pifo_slice_sram_bypass,bench_workload_end_ns,6426.2
pifo_slice_sram_bypass,bench_workload_start_ns,1213.8
pifo_slice_sram_bypass,cell_area_um2,3604.63
pifo_slice_sram_bypass,core_area_um2,12101.4
pifo_slice_sram_bypass,die_area_um2,12345.2
pifo_slice_sram_bypass,excepted_endpoints,0
pifo_slice_sram_bypass,exceptions,7
pifo_slice_sram_bypass,hold_slack_ns,0.011373
pifo_slice_sram_bypass,period_ns,1.25
pifo_slice_sram_bypass,power_mw,17.3201
pifo_slice_sram_bypass,setup_slack_ns,0.064803
pifo_slice_sram_bypass,synth_cells,20689
pifo_slice_sram_bypass,timed_endpoints,25190
pifo_slice_sram_bypass,wire_length_um,213503
