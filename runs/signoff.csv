name,figure,value
fsb_link,bench_cycles,2147
fsb_link,bench_idle_from_ns,346
fsb_link,bench_idle_to_ns,746
fsb_link,bench_load_from_ns,446
fsb_link,bench_load_to_ns,2046
fsb_link,bench_replay_latency_cycles,7
fsb_link,bench_rx_latency_cycles,7
fsb_link,bench_slot_fill_pct,99.8
fsb_link,cell_area_um2,17087.4
fsb_link,core_area_um2,85968.3
fsb_link,die_area_um2,88833
fsb_link,excepted_endpoints,144
fsb_link,exceptions,8
fsb_link,hold_slack_ns,0.008142
fsb_link,max_delays_ns,1
fsb_link,period_ns,1
fsb_link,power_mw,228.584
fsb_link,setup_slack_ns,0.053023
fsb_link,synth_cells,75588
fsb_link,timed_endpoints,110740
fsb_link,wire_length_um,864479
fsb_quad,bench_cycles,2147
fsb_quad,bench_idle_from_ns,346
fsb_quad,bench_idle_to_ns,746
fsb_quad,bench_load_from_ns,446
fsb_quad,bench_load_to_ns,2046
fsb_quad,bench_replay_latency_cycles,7
fsb_quad,bench_rx_latency_cycles,7
fsb_quad,bench_slot_fill_pct,99.8
fsb_quad,cell_area_um2,1635.29
fsb_quad,core_area_um2,5832
fsb_quad,die_area_um2,6307.89
fsb_quad,excepted_endpoints,3364
fsb_quad,exceptions,6
fsb_quad,hold_slack_ns,0.007991
fsb_quad,max_delays_ns,1
fsb_quad,period_ns,1
fsb_quad,power_mw,25.0579
fsb_quad,setup_slack_ns,0.076413
fsb_quad,synth_cells,7079
fsb_quad,timed_endpoints,11316
fsb_quad,wire_length_um,78474.1
