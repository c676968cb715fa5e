name,figure,value
sorrento_str,bench_cycles,8585
sorrento_str,bench_samples_per_cycle,4
sorrento_str,cell_area_um2,6626.96
sorrento_str,core_area_um2,13119.7
sorrento_str,die_area_um2,14192.8
sorrento_str,excepted_endpoints,289
sorrento_str,exceptions,15
sorrento_str,hold_slack_ns,0.000227
sorrento_str,max_delays_ns,0.909
sorrento_str,period_ns,0.909
sorrento_str,power_mw,68.1213
sorrento_str,setup_slack_ns,0.063342
sorrento_str,synth_cells,46558
sorrento_str,timed_endpoints,51658
sorrento_str,wire_length_um,175046
