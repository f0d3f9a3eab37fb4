name,figure,value
lap,bench_buffer_random_drops,202
lap,bench_buffer_random_trains_per_kcycle,1956
lap,bench_cycles,6122
lap,bench_hops_per_kcycle,1000
lap,bench_lookups_per_kcycle,3000
lap,bench_replay_drain_edges,10
lap,bench_replay_queue_peak,32
lap,bench_trains_per_kcycle,2000
lap,cell_area_um2,15501.1
lap,core_area_um2,43885.6
lap,die_area_um2,44799.1
lap,excepted_endpoints,1948
lap,exceptions,10
lap,hold_slack_ns,0.009259
lap,logic_power_mw,14.5948
lap,max_delays_ns,6.5
lap,period_ns,1.25
lap,power_mw,109.53
lap,setup_slack_ns,0.00749
lap,synth_cells,96162
lap,timed_endpoints,50438
lap,wire_length_um,1.11581e+06
lap-eco1,bench_buffer_random_drops,205
lap-eco1,bench_buffer_random_trains_per_kcycle,1956
lap-eco1,bench_cycles,6122
lap-eco1,bench_hops_per_kcycle,1000
lap-eco1,bench_lookups_per_kcycle,3000
lap-eco1,bench_replay_drain_edges,10
lap-eco1,bench_replay_queue_peak,32
lap-eco1,bench_trains_per_kcycle,2000
lap-eco1,cell_area_um2,16200.6
lap-eco1,core_area_um2,43885.6
lap-eco1,die_area_um2,44799.1
lap-eco1,excepted_endpoints,1948
lap-eco1,exceptions,10
lap-eco1,hold_slack_ns,0.009624
lap-eco1,max_delays_ns,6.5
lap-eco1,period_ns,1.25
lap-eco1,power_mw,111.545
lap-eco1,setup_slack_ns,0.035837
lap-eco1,synth_cells,96849
lap-eco1,timed_endpoints,50438
lap-eco1,wire_length_um,1.192e+06
