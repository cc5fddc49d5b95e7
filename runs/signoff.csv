name,figure,value
sie,bench_cycles_per_subband,2352
sie,bench_tile_cycles_per_pass,4534
sie,cell_area_um2,15407.3
sie,core_area_um2,41605.9
sie,die_area_um2,43423.1
sie,excepted_endpoints,308
sie,exceptions,10
sie,hold_slack_ns,0.007651
sie,max_delays_ns,0.889
sie,period_ns,0.889
sie,power_mw,95.5694
sie,setup_slack_ns,0.038111
sie,synth_cells,107753
sie,timed_endpoints,61999
sie,wire_length_um,654425
