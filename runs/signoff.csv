name,figure,value
dalmatian_lpm,bench_cycles,35019
dalmatian_lpm,bench_latency_cycles,14
dalmatian_lpm,bench_latency_spread_cycles,0
dalmatian_lpm,bench_lookups_per_128_cycles,508
dalmatian_lpm,cell_area_um2,2345.85
dalmatian_lpm,core_area_um2,217212
dalmatian_lpm,die_area_um2,222945
dalmatian_lpm,excepted_endpoints,848
dalmatian_lpm,exceptions,18
dalmatian_lpm,hold_slack_ns,0.014276
dalmatian_lpm,max_delays_ns,0.833
dalmatian_lpm,period_ns,0.833
dalmatian_lpm,power_mw,450.378
dalmatian_lpm,setup_slack_ns,0.00108
dalmatian_lpm,synth_cells,6598
dalmatian_lpm,timed_endpoints,15916
dalmatian_lpm,wire_length_um,471796
dalmatian_lpm_eco,bench_cycles,34892
dalmatian_lpm_eco,bench_latency_cycles,14
dalmatian_lpm_eco,bench_latency_spread_cycles,0
dalmatian_lpm_eco,bench_lookups_per_128_cycles,508
dalmatian_lpm_eco,cell_area_um2,2326.84
dalmatian_lpm_eco,core_area_um2,217212
dalmatian_lpm_eco,die_area_um2,222945
dalmatian_lpm_eco,excepted_endpoints,848
dalmatian_lpm_eco,exceptions,18
dalmatian_lpm_eco,hold_slack_ns,0.009433
dalmatian_lpm_eco,max_delays_ns,0.833
dalmatian_lpm_eco,period_ns,0.833
dalmatian_lpm_eco,power_mw,450.269
dalmatian_lpm_eco,setup_slack_ns,0.000577
dalmatian_lpm_eco,synth_cells,6598
dalmatian_lpm_eco,timed_endpoints,15916
dalmatian_lpm_eco,wire_length_um,471893
lpm_group,bench_cycles,35019
lpm_group,bench_latency_cycles,14
lpm_group,bench_latency_spread_cycles,0
lpm_group,bench_lookups_per_128_cycles,508
lpm_group,cell_area_um2,3710.01
lpm_group,core_area_um2,36633.2
lpm_group,die_area_um2,37537
lpm_group,excepted_endpoints,0
lpm_group,exceptions,2
lpm_group,hold_slack_ns,0.00981
lpm_group,period_ns,0.833
lpm_group,power_mw,81.1453
lpm_group,setup_slack_ns,0.009281
lpm_group,synth_cells,25975
lpm_group,timed_endpoints,13898
lpm_group,wire_length_um,572100
lpm_group_eco,bench_cycles,34892
lpm_group_eco,bench_latency_cycles,14
lpm_group_eco,bench_latency_spread_cycles,0
lpm_group_eco,bench_lookups_per_128_cycles,508
lpm_group_eco,cell_area_um2,3720.63
lpm_group_eco,cells_not_in_place_share,0
lpm_group_eco,core_area_um2,36633.2
lpm_group_eco,die_area_um2,37537
lpm_group_eco,excepted_endpoints,0
lpm_group_eco,exceptions,2
lpm_group_eco,hold_slack_ns,0.009797
lpm_group_eco,period_ns,0.833
lpm_group_eco,power_mw,81.1267
lpm_group_eco,setup_slack_ns,0.010002
lpm_group_eco,synth_cells,26187
lpm_group_eco,timed_endpoints,13898
lpm_group_eco,wire_length_um,574474
lpm_root,bench_cycles,35019
lpm_root,bench_latency_cycles,14
lpm_root,bench_latency_spread_cycles,0
lpm_root,bench_lookups_per_128_cycles,508
lpm_root,cell_area_um2,3224.96
lpm_root,core_area_um2,31084.6
lpm_root,die_area_um2,31946.4
lpm_root,excepted_endpoints,0
lpm_root,exceptions,2
lpm_root,hold_slack_ns,0.007627
lpm_root,period_ns,0.833
lpm_root,power_mw,106.348
lpm_root,setup_slack_ns,0.004455
lpm_root,synth_cells,19685
lpm_root,timed_endpoints,12452
lpm_root,wire_length_um,443057
