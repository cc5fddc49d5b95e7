name,figure,value
sie,bench_cycles_per_subband,2352
sie,bench_tile_cycles_per_pass,4534
sie,cell_area_um2,15713.7
sie,core_area_um2,41605.9
sie,die_area_um2,43423.1
sie,excepted_endpoints,308
sie,exceptions,10
sie,hold_slack_ns,0.006532
sie,max_delays_ns,0.889
sie,period_ns,0.889
sie,power_mw,95.6833
sie,setup_slack_ns,0.028567
sie,synth_cells,108651
sie,timed_endpoints,62087
sie,wire_length_um,662730
sie_eco1,bench_cycles_per_subband,2352
sie_eco1,bench_tile_cycles_per_pass,4534
sie_eco1,cell_area_um2,15586.7
sie_eco1,core_area_um2,41605.9
sie_eco1,die_area_um2,43423.1
sie_eco1,excepted_endpoints,308
sie_eco1,exceptions,10
sie_eco1,hold_slack_ns,0.007238
sie_eco1,max_delays_ns,0.889
sie_eco1,period_ns,0.889
sie_eco1,power_mw,95.5628
sie_eco1,setup_slack_ns,0.025754
sie_eco1,synth_cells,107976
sie_eco1,timed_endpoints,62031
sie_eco1,wire_length_um,658830
trial_metal_eco,bench_cycles_per_subband,2352
trial_metal_eco,bench_tile_cycles_per_pass,4534
trial_metal_eco,cell_area_um2,15586.7
trial_metal_eco,core_area_um2,41605.9
trial_metal_eco,die_area_um2,43423.1
trial_metal_eco,excepted_endpoints,308
trial_metal_eco,exceptions,10
trial_metal_eco,hold_slack_ns,0.007238
trial_metal_eco,max_delays_ns,0.889
trial_metal_eco,period_ns,0.889
trial_metal_eco,power_mw,95.5345
trial_metal_eco,setup_slack_ns,0.026414
trial_metal_eco,synth_cells,107753
trial_metal_eco,timed_endpoints,61999
trial_metal_eco,wire_length_um,655732
