name,figure,value
prs_slice,bench_cycles,4990
prs_slice,bench_hot_walk_cycles,9333
prs_slice,bench_lookup_latency_cycles,7
prs_slice,bench_requests_per_kcycle,2000
prs_slice,bench_response_occupancy_pct,56
prs_slice,bench_walk_cycles,1158
prs_slice,cell_area_um2,19749.6
prs_slice,cell_power_mw,16.6411
prs_slice,core_area_um2,58771.7
prs_slice,die_area_um2,59980.3
prs_slice,excepted_endpoints,1532
prs_slice,exceptions,18
prs_slice,hold_slack_ns,0.007343
prs_slice,max_delays_ns,1
prs_slice,period_ns,1.111
prs_slice,power_mw,73.6955
prs_slice,setup_slack_ns,0.071085
prs_slice,synth_cells,93744
prs_slice,timed_endpoints,109432
prs_slice,wire_length_um,1.44702e+06
