name,figure,value
sie,bench_cycles_per_subband,2352
sie,bench_tile_cycles_per_pass,4534
sie,cell_area_um2,15586.7
sie,core_area_um2,41605.9
sie,die_area_um2,43423.1
sie,excepted_endpoints,308
sie,exceptions,10
sie,hold_slack_ns,0.007238
sie,max_delays_ns,0.889
sie,period_ns,0.889
sie,power_mw,95.5345
sie,setup_slack_ns,0.02637
sie,synth_cells,107753
sie,timed_endpoints,61999
sie,wire_length_um,655721
