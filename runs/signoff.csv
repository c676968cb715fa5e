name,figure,value
sorrento_str,bench_cycles,8585
sorrento_str,bench_samples_per_cycle,4
sorrento_str,cell_area_um2,6475.26
sorrento_str,core_area_um2,13119.7
sorrento_str,die_area_um2,14192.8
sorrento_str,excepted_endpoints,291
sorrento_str,exceptions,15
sorrento_str,hold_slack_ns,0.00162
sorrento_str,max_delays_ns,0.909
sorrento_str,period_ns,0.909
sorrento_str,power_mw,67.7251
sorrento_str,setup_slack_ns,0.072847
sorrento_str,synth_cells,45670
sorrento_str,timed_endpoints,50663
sorrento_str,wire_length_um,166798
sorrento_str_1250,bench_cycles,8605
sorrento_str_1250,bench_samples_per_cycle,4
sorrento_str_1250,cell_area_um2,6482.2
sorrento_str_1250,core_area_um2,13119.7
sorrento_str_1250,die_area_um2,14192.8
sorrento_str_1250,excepted_endpoints,292
sorrento_str_1250,exceptions,15
sorrento_str_1250,hold_slack_ns,0.005931
sorrento_str_1250,max_delays_ns,0.8
sorrento_str_1250,period_ns,0.8
sorrento_str_1250,power_mw,74.7662
sorrento_str_1250,setup_slack_ns,0.026648
sorrento_str_1250,synth_cells,45668
sorrento_str_1250,timed_endpoints,50667
sorrento_str_1250,wire_length_um,168255
sorrento_str_revb,bench_cycles,8585
sorrento_str_revb,bench_samples_per_cycle,4
sorrento_str_revb,cell_area_um2,6485.71
sorrento_str_revb,core_area_um2,13119.7
sorrento_str_revb,die_area_um2,14192.8
sorrento_str_revb,excepted_endpoints,291
sorrento_str_revb,exceptions,15
sorrento_str_revb,hold_slack_ns,0.006196
sorrento_str_revb,max_delays_ns,0.909
sorrento_str_revb,period_ns,0.909
sorrento_str_revb,power_mw,67.7022
sorrento_str_revb,setup_slack_ns,0.074151
sorrento_str_revb,synth_cells,45668
sorrento_str_revb,timed_endpoints,50663
sorrento_str_revb,wire_length_um,167242
