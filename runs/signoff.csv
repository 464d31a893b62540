name,figure,value
lpm_root,bench_cycles,34892
lpm_root,bench_latency_cycles,14
lpm_root,bench_latency_spread_cycles,0
lpm_root,bench_lookups_per_128_cycles,508
lpm_root,cell_area_um2,3136.26
lpm_root,core_area_um2,31084.6
lpm_root,die_area_um2,31946.4
lpm_root,excepted_endpoints,0
lpm_root,exceptions,2
lpm_root,hold_slack_ns,-0.008652
lpm_root,period_ns,0.833
lpm_root,power_mw,105.956
lpm_root,setup_slack_ns,-0.067652
lpm_root,synth_cells,20136
lpm_root,timed_endpoints,12340
lpm_root,wire_length_um,418332
