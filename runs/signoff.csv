name,figure,value
ntm_probe-a0,bench_tap_flits_per_cycle,2
ntm_probe-a0,bench_trace_flits_per_cycle,1
ntm_probe-a0,cell_area_um2,5281.26
ntm_probe-a0,core_area_um2,16826.6
ntm_probe-a0,die_area_um2,16922.5
ntm_probe-a0,excepted_endpoints,0
ntm_probe-a0,exceptions,4
ntm_probe-a0,hold_slack_ns,0.003529
ntm_probe-a0,period_ns,0.9375
ntm_probe-a0,power_mw,49.9018
ntm_probe-a0,setup_slack_ns,0.01198
ntm_probe-a0,synth_cells,28149
ntm_probe-a0,timed_endpoints,27308
ntm_probe-a0,wire_length_um,276701
ntm_probe-b0,bench_tap_flits_per_cycle,2
ntm_probe-b0,bench_trace_flits_per_cycle,1
ntm_probe-b0,cell_area_um2,5489.76
ntm_probe-b0,core_area_um2,16826.6
ntm_probe-b0,die_area_um2,16922.5
ntm_probe-b0,excepted_endpoints,0
ntm_probe-b0,exceptions,4
ntm_probe-b0,hold_slack_ns,0.000252
ntm_probe-b0,period_ns,0.9375
ntm_probe-b0,power_mw,50.2978
ntm_probe-b0,setup_slack_ns,0.011365
ntm_probe-b0,synth_cells,29587
ntm_probe-b0,timed_endpoints,27914
ntm_probe-b0,wire_length_um,275795
ntm_top-a0,bench_tap_flits_per_cycle,2
ntm_top-a0,bench_trace_flits_per_cycle,1
ntm_top-a0,cell_area_um2,5230.49
ntm_top-a0,core_area_um2,154917
ntm_top-a0,die_area_um2,154917
ntm_top-a0,excepted_endpoints,476
ntm_top-a0,exceptions,12
ntm_top-a0,hold_slack_ns,0.010931
ntm_top-a0,max_delays_ns,0.9375
ntm_top-a0,period_ns,0.9375
ntm_top-a0,power_mw,407.539
ntm_top-a0,setup_slack_ns,0.012457
ntm_top-a0,synth_cells,9317
ntm_top-a0,timed_endpoints,25774
ntm_top-a0,wire_length_um,950233
ntm_top-b0,bench_tap_flits_per_cycle,2
ntm_top-b0,bench_trace_flits_per_cycle,1
ntm_top-b0,cell_area_um2,5239.77
ntm_top-b0,core_area_um2,154917
ntm_top-b0,die_area_um2,154917
ntm_top-b0,excepted_endpoints,476
ntm_top-b0,exceptions,12
ntm_top-b0,hold_slack_ns,0.009072
ntm_top-b0,max_delays_ns,0.9375
ntm_top-b0,period_ns,0.9375
ntm_top-b0,power_mw,411.215
ntm_top-b0,setup_slack_ns,0.011724
ntm_top-b0,synth_cells,9317
ntm_top-b0,timed_endpoints,25774
ntm_top-b0,wire_length_um,950921
