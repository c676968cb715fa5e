name,figure,value
sorrento_str,bench_cycles,8585
sorrento_str,bench_samples_per_cycle,4
sorrento_str,cell_area_um2,6714.35
sorrento_str,core_area_um2,13119.7
sorrento_str,die_area_um2,14192.8
sorrento_str,excepted_endpoints,293
sorrento_str,exceptions,15
sorrento_str,hold_slack_ns,0.003107
sorrento_str,max_delays_ns,0.909
sorrento_str,period_ns,0.909
sorrento_str,power_mw,67.8725
sorrento_str,setup_slack_ns,0.057812
sorrento_str,synth_cells,47518
sorrento_str,timed_endpoints,52487
sorrento_str,wire_length_um,172942
sorrento_str_1250,bench_cycles,8605
sorrento_str_1250,bench_samples_per_cycle,4
sorrento_str_1250,cell_area_um2,6729.52
sorrento_str_1250,core_area_um2,13119.7
sorrento_str_1250,die_area_um2,14192.8
sorrento_str_1250,excepted_endpoints,287
sorrento_str_1250,exceptions,15
sorrento_str_1250,hold_slack_ns,0.00801
sorrento_str_1250,max_delays_ns,0.8
sorrento_str_1250,period_ns,0.8
sorrento_str_1250,power_mw,74.8681
sorrento_str_1250,setup_slack_ns,0.043796
sorrento_str_1250,synth_cells,47525
sorrento_str_1250,timed_endpoints,52483
sorrento_str_1250,wire_length_um,173289
sorrento_str_revb,bench_cycles,8585
sorrento_str_revb,bench_samples_per_cycle,4
sorrento_str_revb,cell_area_um2,6722.08
sorrento_str_revb,core_area_um2,13119.7
sorrento_str_revb,die_area_um2,14192.8
sorrento_str_revb,excepted_endpoints,293
sorrento_str_revb,exceptions,15
sorrento_str_revb,hold_slack_ns,0.006963
sorrento_str_revb,max_delays_ns,0.909
sorrento_str_revb,period_ns,0.909
sorrento_str_revb,power_mw,67.8389
sorrento_str_revb,setup_slack_ns,0.051259
sorrento_str_revb,synth_cells,47525
sorrento_str_revb,timed_endpoints,52487
sorrento_str_revb,wire_length_um,173184
