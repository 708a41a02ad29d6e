name,figure,value
bih,bench_bisnp_per_kcycle,600
bih,bench_lookup_cycles,5
bih,bench_msgs_per_kcycle,1000
bih,bench_occupancy_pct,77
bih,bench_random_msgs_per_kcycle_25,898.8
bih,bench_random_msgs_per_kcycle_50,512.5
bih,bench_random_msgs_per_kcycle_75,265
bih,bench_random_occupancy_pct_25,25.1
bih,bench_random_occupancy_pct_50,50
bih,bench_random_occupancy_pct_75,75
bih,bench_snoop_entries,48
bih,bisnp_rate_shortfall,0
bih,cell_area_um2,9831.91
bih,core_area_um2,28217.5
bih,die_area_um2,29719.9
bih,excepted_endpoints,252
bih,exceptions,14
bih,hold_slack_ns,0.003339
bih,max_delays_ns,1.25
bih,period_ns,1.25
bih,power_mw,84.4153
bih,setup_slack_ns,0.046113
bih,synth_cells,51889
bih,timed_endpoints,51580
bih,wire_length_um,813934
