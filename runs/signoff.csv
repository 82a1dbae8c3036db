name,figure,value
rob_rx,bench_cycles,14579
rob_rx,bench_drain_pkts_per_kcycle,996.1
rob_rx,bench_release_latency_cycles,6
rob_rx,bench_sustained_pkts_per_kcycle,303
rob_rx,cell_area_um2,9530.93
rob_rx,core_area_um2,48802.6
rob_rx,die_area_um2,49761.7
rob_rx,excepted_endpoints,5448
rob_rx,exceptions,13
rob_rx,hold_slack_ns,0.009154
rob_rx,max_delays_ns,0.6
rob_rx,period_ns,0.941176
rob_rx,power_mw,61.7031
rob_rx,setup_slack_ns,0.084163
rob_rx,synth_cells,42740
rob_rx,timed_endpoints,68255
rob_rx,wire_length_um,563327
rob_rx_58g,bench_cycles,14579
rob_rx_58g,bench_drain_pkts_per_kcycle,996.1
rob_rx_58g,bench_release_latency_cycles,6
rob_rx_58g,bench_sustained_pkts_per_kcycle,303
rob_rx_58g,cell_area_um2,8827.93
rob_rx_58g,core_area_um2,48802.6
rob_rx_58g,die_area_um2,49761.7
rob_rx_58g,excepted_endpoints,5448
rob_rx_58g,exceptions,13
rob_rx_58g,hold_slack_ns,0.007657
rob_rx_58g,max_delays_ns,0.6
rob_rx_58g,period_ns,0.862068
rob_rx_58g,power_mw,55.6265
rob_rx_58g,setup_slack_ns,0.052517
rob_rx_58g,synth_cells,42727
rob_rx_58g,timed_endpoints,68303
rob_rx_58g,wire_length_um,556939
rob_rx_eco,bench_cycles,14579
rob_rx_eco,bench_drain_pkts_per_kcycle,996.1
rob_rx_eco,bench_release_latency_cycles,6
rob_rx_eco,bench_sustained_pkts_per_kcycle,303
rob_rx_eco,cell_area_um2,9531.85
rob_rx_eco,core_area_um2,48802.6
rob_rx_eco,die_area_um2,49761.7
rob_rx_eco,excepted_endpoints,5448
rob_rx_eco,exceptions,13
rob_rx_eco,hold_slack_ns,0.009316
rob_rx_eco,max_delays_ns,0.6
rob_rx_eco,period_ns,0.941176
rob_rx_eco,power_mw,61.7043
rob_rx_eco,setup_slack_ns,0.084163
rob_rx_eco,synth_cells,42375
rob_rx_eco,timed_endpoints,68255
rob_rx_eco,wire_length_um,564040
rob_rx_lp,bench_cycles,14579
rob_rx_lp,bench_drain_pkts_per_kcycle,996.1
rob_rx_lp,bench_release_latency_cycles,6
rob_rx_lp,bench_sustained_pkts_per_kcycle,303
rob_rx_lp,cell_area_um2,8821.18
rob_rx_lp,core_area_um2,48802.6
rob_rx_lp,die_area_um2,49761.7
rob_rx_lp,excepted_endpoints,5448
rob_rx_lp,exceptions,13
rob_rx_lp,hold_slack_ns,0.006781
rob_rx_lp,max_delays_ns,0.6
rob_rx_lp,period_ns,0.941176
rob_rx_lp,power_mw,50.617
rob_rx_lp,setup_slack_ns,0.062064
rob_rx_lp,synth_cells,42985
rob_rx_lp,timed_endpoints,68303
rob_rx_lp,wire_length_um,556716
rob_rx_m128,bench_cycles,14579
rob_rx_m128,bench_drain_pkts_per_kcycle,996.1
rob_rx_m128,bench_release_latency_cycles,6
rob_rx_m128,bench_sustained_pkts_per_kcycle,303
rob_rx_m128,cell_area_um2,8901.15
rob_rx_m128,core_area_um2,48802.6
rob_rx_m128,die_area_um2,49761.7
rob_rx_m128,excepted_endpoints,5448
rob_rx_m128,exceptions,13
rob_rx_m128,hold_slack_ns,0.008966
rob_rx_m128,max_delays_ns,0.6
rob_rx_m128,period_ns,0.941176
rob_rx_m128,power_mw,57.6613
rob_rx_m128,setup_slack_ns,0.054747
rob_rx_m128,synth_cells,43149
rob_rx_m128,timed_endpoints,68415
rob_rx_m128,wire_length_um,531502
rob_rx_metal,bench_cycles,14579
rob_rx_metal,bench_drain_pkts_per_kcycle,996.1
rob_rx_metal,bench_release_latency_cycles,6
rob_rx_metal,bench_sustained_pkts_per_kcycle,303
rob_rx_metal,cell_area_um2,8827.93
rob_rx_metal,core_area_um2,48802.6
rob_rx_metal,die_area_um2,49761.7
rob_rx_metal,excepted_endpoints,5448
rob_rx_metal,exceptions,13
rob_rx_metal,hold_slack_ns,0.007657
rob_rx_metal,max_delays_ns,0.6
rob_rx_metal,period_ns,0.862068
rob_rx_metal,power_mw,55.6331
rob_rx_metal,setup_slack_ns,0.052517
rob_rx_metal,synth_cells,42924
rob_rx_metal,timed_endpoints,68311
rob_rx_metal,wire_length_um,557882
