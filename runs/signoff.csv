name,figure,value
mesquite_port,bench_cycles,6453
mesquite_port,bench_r2_tx_bits_per_port_cycle,116.075
mesquite_port,bench_reclaim_cycles_per_cell,1.866
mesquite_port,bench_rx_bits_per_port_cycle,128
mesquite_port,bench_steady_end_ns,5992.3
mesquite_port,bench_steady_start_ns,1288.3
mesquite_port,bench_tx_bits_per_port_cycle,128
mesquite_port,cell_area_um2,4033.28
mesquite_port,core_area_um2,6234.87
mesquite_port,die_area_um2,6588.53
mesquite_port,excepted_endpoints,7870
mesquite_port,exceptions,17
mesquite_port,hold_slack_ns,0.004143
mesquite_port,max_delays_ns,1.176
mesquite_port,period_ns,1.176
mesquite_port,power_mw,3.99607
mesquite_port,setup_slack_ns,0.144247
mesquite_port,synth_cells,15719
mesquite_port,timed_endpoints,30388
mesquite_port,wire_length_um,110268
mesquite_top,bench_cycles,6453
mesquite_top,bench_r2_tx_bits_per_port_cycle,116.075
mesquite_top,bench_reclaim_cycles_per_cell,1.866
mesquite_top,bench_rx_bits_per_port_cycle,128
mesquite_top,bench_steady_end_ns,5992.3
mesquite_top,bench_steady_start_ns,1288.3
mesquite_top,bench_tx_bits_per_port_cycle,128
mesquite_top,cell_area_um2,11941
mesquite_top,core_area_um2,162663
mesquite_top,die_area_um2,167200
mesquite_top,excepted_endpoints,11754
mesquite_top,exceptions,16
mesquite_top,hold_slack_ns,0.016396
mesquite_top,max_delays_ns,1.176
mesquite_top,period_ns,1.176
mesquite_top,power_mw,157.574
mesquite_top,setup_slack_ns,0.045609
mesquite_top,synth_cells,43702
mesquite_top,timed_endpoints,80271
mesquite_top,wire_length_um,770978
mesquite_top_storm_start,bench_cycles,6453
mesquite_top_storm_start,bench_r2_tx_bits_per_port_cycle,116.075
mesquite_top_storm_start,bench_reclaim_cycles_per_cell,1.998
mesquite_top_storm_start,bench_rx_bits_per_port_cycle,128
mesquite_top_storm_start,bench_steady_end_ns,5992.3
mesquite_top_storm_start,bench_steady_start_ns,1288.3
mesquite_top_storm_start,bench_tx_bits_per_port_cycle,128
mesquite_top_storm_start,cell_area_um2,11753.3
mesquite_top_storm_start,core_area_um2,162663
mesquite_top_storm_start,die_area_um2,167200
mesquite_top_storm_start,excepted_endpoints,11322
mesquite_top_storm_start,exceptions,16
mesquite_top_storm_start,hold_slack_ns,0.014518
mesquite_top_storm_start,max_delays_ns,1.176
mesquite_top_storm_start,period_ns,1.176
mesquite_top_storm_start,power_mw,166.649
mesquite_top_storm_start,setup_slack_ns,0.120487
mesquite_top_storm_start,synth_cells,40996
mesquite_top_storm_start,timed_endpoints,78504
mesquite_top_storm_start,wire_length_um,820269
