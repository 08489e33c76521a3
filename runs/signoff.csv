name,figure,value
strg_lane,bench_line_rate_gbps,10.3134
strg_lane,cell_area_um2,6072.37
strg_lane,core_area_um2,10519.8
strg_lane,die_area_um2,10978.7
strg_lane,excepted_endpoints,1672
strg_lane,exceptions,26
strg_lane,hold_slack_ns,0.008184
strg_lane,max_delays_ns,1
strg_lane,period_ns,1
strg_lane,power_mw,19.5162
strg_lane,setup_slack_ns,0.001875
strg_lane,synth_cells,42402
strg_lane,timed_endpoints,22898
strg_lane,wire_length_um,227137
strg_top,bench_line_rate_gbps,10.3123
strg_top,bench_trigger_latency_cycles,23.81
strg_top,cell_area_um2,13601
strg_top,core_area_um2,262577
strg_top,die_area_um2,267365
strg_top,excepted_endpoints,8115
strg_top,exceptions,21
strg_top,hold_slack_ns,-0.061094
strg_top,max_delays_ns,0.8
strg_top,period_ns,1
strg_top,power_mw,212.059
strg_top,setup_slack_ns,-0.19512
strg_top,synth_cells,66676
strg_top,timed_endpoints,69025
strg_top,wire_length_um,1.5631e+06
