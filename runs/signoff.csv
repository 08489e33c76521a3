name,figure,value
strg_lane,bench_line_rate_gbps,10.3134
strg_lane,cell_area_um2,5947.94
strg_lane,core_area_um2,10519.8
strg_lane,die_area_um2,10978.7
strg_lane,excepted_endpoints,3118
strg_lane,exceptions,22
strg_lane,hold_slack_ns,0.007799
strg_lane,max_delays_ns,1
strg_lane,period_ns,1
strg_lane,power_mw,19.0021
strg_lane,setup_slack_ns,0.02319
strg_lane,synth_cells,41771
strg_lane,timed_endpoints,22286
strg_lane,wire_length_um,221227
