name,figure,value
comoe_d2d,bench_cycles,5372
comoe_d2d,bench_data_flits_per_cycle_l4,0.991
comoe_d2d,bench_data_flits_per_cycle_l7,0.811
comoe_d2d,bench_retire_snoop_exit_cycles,5
comoe_d2d,bench_rx_flits_per_cycle,1
comoe_d2d,bench_rx_flits_per_cycle_l8,1
comoe_d2d,bench_rx_latency_cycles,13
comoe_d2d,bench_single_channel_flits_per_cycle,1
comoe_d2d,bench_single_channel_flits_per_cycle_l8,1
comoe_d2d,bench_startup_rx_flits_per_cycle,0.9912
comoe_d2d,bench_startup_rx_flits_per_cycle_l8,0.9892
comoe_d2d,bench_startup_tx_flits_per_cycle,0.975
comoe_d2d,bench_startup_tx_flits_per_cycle_l8,0.9706
comoe_d2d,bench_tx_flits_per_cycle,0.9905
comoe_d2d,bench_tx_flits_per_cycle_l8,0.988
comoe_d2d,cell_area_um2,6073.3
comoe_d2d,core_area_um2,160475
comoe_d2d,die_area_um2,168041
comoe_d2d,excepted_endpoints,4
comoe_d2d,exceptions,4
comoe_d2d,hold_slack_ns,0.000246
comoe_d2d,max_delays_ns,0.588
comoe_d2d,period_ns,1.176
comoe_d2d,power_mw,343.255
comoe_d2d,setup_slack_ns,0.010749
comoe_d2d,synth_cells,28325
comoe_d2d,timed_endpoints,46762
comoe_d2d,wire_length_um,531818
comoe_slice,bench_cycles,5372
comoe_slice,bench_data_flits_per_cycle_l4,0.991
comoe_slice,bench_data_flits_per_cycle_l7,0.811
comoe_slice,bench_retire_snoop_exit_cycles,5
comoe_slice,bench_rx_flits_per_cycle,1
comoe_slice,bench_rx_flits_per_cycle_l8,1
comoe_slice,bench_rx_latency_cycles,13
comoe_slice,bench_single_channel_flits_per_cycle,1
comoe_slice,bench_single_channel_flits_per_cycle_l8,1
comoe_slice,bench_startup_rx_flits_per_cycle,0.9912
comoe_slice,bench_startup_rx_flits_per_cycle_l8,0.9892
comoe_slice,bench_startup_tx_flits_per_cycle,0.975
comoe_slice,bench_startup_tx_flits_per_cycle_l8,0.9706
comoe_slice,bench_tx_flits_per_cycle,0.9905
comoe_slice,bench_tx_flits_per_cycle_l8,0.988
comoe_slice,cell_area_um2,7223.87
comoe_slice,core_area_um2,17715.6
comoe_slice,die_area_um2,17792.3
comoe_slice,excepted_endpoints,292
comoe_slice,exceptions,6
comoe_slice,hold_slack_ns,0.005328
comoe_slice,max_delays_ns,2.352
comoe_slice,period_ns,1.176
comoe_slice,power_mw,28.4615
comoe_slice,setup_slack_ns,0.051063
comoe_slice,synth_cells,25551
comoe_slice,timed_endpoints,42012
comoe_slice,wire_length_um,508024
