name,figure,value
chest,bench_weight_cycles,4190
chest,cell_area_um2,14056.3
chest,core_area_um2,31229.4
chest,die_area_um2,32878.6
chest,excepted_endpoints,140
chest,exceptions,14
chest,hold_slack_ns,0.005919
chest,max_delays_ns,0.889
chest,period_ns,0.889
chest,power_mw,78.745
chest,setup_slack_ns,0.010144
chest,synth_cells,70903
chest,timed_endpoints,69266
chest,wire_length_um,464671
