name,figure,value
comoe_d2d,bench_burst_slice0_6_cycles,27
comoe_d2d,bench_burst_slice0_8_cycles,31
comoe_d2d,bench_burst_slice1_7_cycles,29
comoe_d2d,bench_credit_return_cycles,3
comoe_d2d,bench_cycles,7352
comoe_d2d,bench_data_flits_per_cycle_l7,0.8245
comoe_d2d,bench_escape_data_wait_l1,7
comoe_d2d,bench_escape_data_wait_l2,8
comoe_d2d,bench_ingress_flits_per_cycle_lag6,1
comoe_d2d,bench_lull_rx_flits_per_cycle,1
comoe_d2d,bench_lull_rx_flits_per_cycle_l8,1
comoe_d2d,bench_lull_startup_tx_idle_words,51
comoe_d2d,bench_lull_startup_tx_idle_words_l8,57
comoe_d2d,bench_lull_tx_flits_per_cycle,1
comoe_d2d,bench_lull_tx_flits_per_cycle_l8,1
comoe_d2d,bench_lull_tx_idle_words,0
comoe_d2d,bench_lull_tx_idle_words_l8,0
comoe_d2d,bench_retire_snoop_exit_cycles,5
comoe_d2d,bench_rx_flits_per_cycle,0.997
comoe_d2d,bench_rx_flits_per_cycle_l8,1
comoe_d2d,bench_rx_latency_cycles,14
comoe_d2d,bench_single_channel_flits_per_cycle,1
comoe_d2d,bench_single_channel_flits_per_cycle_l8,1
comoe_d2d,bench_startup_rx_flits_per_cycle,0.9879
comoe_d2d,bench_startup_rx_flits_per_cycle_l8,0.9889
comoe_d2d,bench_startup_tx_flits_per_cycle,0.9743
comoe_d2d,bench_startup_tx_flits_per_cycle_l8,0.9724
comoe_d2d,bench_tx_flits_per_cycle,1
comoe_d2d,bench_tx_flits_per_cycle_l8,1
comoe_d2d,cell_area_um2,6266.25
comoe_d2d,core_area_um2,160475
comoe_d2d,die_area_um2,168041
comoe_d2d,excepted_endpoints,4
comoe_d2d,exceptions,4
comoe_d2d,hold_slack_ns,0.001449
comoe_d2d,max_delays_ns,0.588
comoe_d2d,period_ns,1.176
comoe_d2d,power_mw,116.3
comoe_d2d,setup_slack_ns,0.008728
comoe_d2d,synth_cells,29641
comoe_d2d,timed_endpoints,47905
comoe_d2d,wire_length_um,551005
comoe_slice,bench_burst_slice0_6_cycles,27
comoe_slice,bench_burst_slice0_8_cycles,31
comoe_slice,bench_burst_slice1_7_cycles,29
comoe_slice,bench_cycles,7352
comoe_slice,bench_data_flits_per_cycle_l7,0.8245
comoe_slice,bench_lull_rx_flits_per_cycle,1
comoe_slice,bench_lull_rx_flits_per_cycle_l8,1
comoe_slice,bench_lull_startup_tx_idle_words,51
comoe_slice,bench_lull_startup_tx_idle_words_l8,57
comoe_slice,bench_lull_tx_flits_per_cycle,1
comoe_slice,bench_lull_tx_flits_per_cycle_l8,1
comoe_slice,bench_lull_tx_idle_words,0
comoe_slice,bench_lull_tx_idle_words_l8,0
comoe_slice,bench_retire_snoop_exit_cycles,5
comoe_slice,bench_rx_flits_per_cycle,0.997
comoe_slice,bench_rx_flits_per_cycle_l8,1
comoe_slice,bench_rx_latency_cycles,14
comoe_slice,bench_single_channel_flits_per_cycle,1
comoe_slice,bench_single_channel_flits_per_cycle_l8,1
comoe_slice,bench_startup_rx_flits_per_cycle,0.9879
comoe_slice,bench_startup_rx_flits_per_cycle_l8,0.9889
comoe_slice,bench_startup_tx_flits_per_cycle,0.9743
comoe_slice,bench_startup_tx_flits_per_cycle_l8,0.9724
comoe_slice,bench_tx_flits_per_cycle,1
comoe_slice,bench_tx_flits_per_cycle_l8,1
comoe_slice,cell_area_um2,7525.55
comoe_slice,core_area_um2,17715.6
comoe_slice,die_area_um2,17792.3
comoe_slice,excepted_endpoints,588
comoe_slice,exceptions,6
comoe_slice,hold_slack_ns,0.003978
comoe_slice,max_delays_ns,2.352
comoe_slice,period_ns,1.176
comoe_slice,power_mw,28.5298
comoe_slice,setup_slack_ns,0.049363
comoe_slice,synth_cells,26749
comoe_slice,timed_endpoints,44060
comoe_slice,wire_length_um,505919
