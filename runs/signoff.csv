name,figure,value
chest,bench_weight_cycles,4190
chest,cell_area_um2,14088.1
chest,core_area_um2,31297.3
chest,die_area_um2,32893.4
chest,excepted_endpoints,140
chest,exceptions,14
chest,hold_slack_ns,0.006565
chest,max_delays_ns,0.889
chest,period_ns,0.889
chest,power_mw,78.6613
chest,setup_slack_ns,0.010065
chest,synth_cells,70939
chest,timed_endpoints,69370
chest,wire_length_um,461677
