name,figure,value
bih,bench_bisnp_per_kcycle,600
bih,bench_block_id,2.98215e+09
bih,bench_lookup_cycles,5
bih,bench_msgs_per_kcycle,1000
bih,bench_occupancy_pct,77
bih,bench_quiet_cycles,1024
bih,bench_random_msgs_per_kcycle_25,966.9
bih,bench_random_msgs_per_kcycle_50,680.6
bih,bench_random_msgs_per_kcycle_75,431.9
bih,bench_random_occupancy_pct_25,25.1
bih,bench_random_occupancy_pct_50,50
bih,bench_random_occupancy_pct_75,75
bih,bench_snoop_entries,48
bih,bench_stride257_msgs_per_kcycle,464.2
bih,bench_stride257_occupancy_pct,75
bih,bisnp_rate_shortfall,0
bih,cell_area_um2,10544.3
bih,core_area_um2,29780.5
bih,die_area_um2,31322
bih,excepted_endpoints,252
bih,exceptions,14
bih,hold_slack_ns,0.006079
bih,logic_power_mw,15.7649
bih,max_delays_ns,1.25
bih,period_ns,1.25
bih,power_mw,79.682
bih,setup_slack_ns,0.056768
bih,synth_cells,58872
bih,timed_endpoints,55006
bih,wire_length_um,947135
bih64,bench_bisnp_per_kcycle,800
bih64,bench_block_id,2.98222e+09
bih64,bench_lookup_cycles,5
bih64,bench_msgs_per_kcycle,1000
bih64,bench_occupancy_pct,77
bih64,bench_quiet_cycles,1024
bih64,bench_random_msgs_per_kcycle_25,966.9
bih64,bench_random_msgs_per_kcycle_50,680.6
bih64,bench_random_msgs_per_kcycle_75,431.9
bih64,bench_random_occupancy_pct_25,25.1
bih64,bench_random_occupancy_pct_50,50
bih64,bench_random_occupancy_pct_75,75
bih64,bench_snoop_entries,64
bih64,bench_stride257_msgs_per_kcycle,464.2
bih64,bench_stride257_occupancy_pct,75
bih64,bisnp_rate_shortfall,0
bih64,cell_area_um2,11941
bih64,core_area_um2,32965.3
bih64,die_area_um2,34583.3
bih64,excepted_endpoints,252
bih64,exceptions,14
bih64,hold_slack_ns,0.001549
bih64,logic_power_mw,16.1144
bih64,max_delays_ns,1.25
bih64,period_ns,1.25
bih64,power_mw,80.0148
bih64,setup_slack_ns,0.050811
bih64,synth_cells,68257
bih64,timed_endpoints,61918
bih64,wire_length_um,1.02158e+06
bih_eco1,bench_bisnp_per_kcycle,600
bih_eco1,bench_block_id,2.98215e+09
bih_eco1,bench_lookup_cycles,5
bih_eco1,bench_msgs_per_kcycle,1000
bih_eco1,bench_occupancy_pct,77
bih_eco1,bench_quiet_cycles,1024
bih_eco1,bench_random_msgs_per_kcycle_25,966.9
bih_eco1,bench_random_msgs_per_kcycle_50,680.6
bih_eco1,bench_random_msgs_per_kcycle_75,431.9
bih_eco1,bench_random_occupancy_pct_25,25.1
bih_eco1,bench_random_occupancy_pct_50,50
bih_eco1,bench_random_occupancy_pct_75,75
bih_eco1,bench_snoop_entries,48
bih_eco1,bench_stride257_msgs_per_kcycle,464.2
bih_eco1,bench_stride257_occupancy_pct,75
bih_eco1,bisnp_rate_shortfall,0
bih_eco1,cell_area_um2,10324.4
bih_eco1,core_area_um2,29780.5
bih_eco1,die_area_um2,31322
bih_eco1,excepted_endpoints,252
bih_eco1,exceptions,14
bih_eco1,hold_slack_ns,0.006306
bih_eco1,max_delays_ns,1.25
bih_eco1,period_ns,1.25
bih_eco1,power_mw,83.7247
bih_eco1,setup_slack_ns,0.052543
bih_eco1,synth_cells,56750
bih_eco1,timed_endpoints,54494
bih_eco1,wire_length_um,905880
