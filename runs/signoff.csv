name,figure,value
dcs_top,bench_cycles,28314
dcs_top,bench_events_per_cycle,8
dcs_top,bench_loop_latency_cycles,9
dcs_top,bench_results_per_cycle,1
dcs_top,cell_area_um2,7722.62
dcs_top,core_area_um2,27816.3
dcs_top,die_area_um2,29225.7
dcs_top,excepted_endpoints,452
dcs_top,exceptions,17
dcs_top,hold_slack_ns,0.00502
dcs_top,max_delays_ns,2.77647
dcs_top,period_ns,1.17647
dcs_top,power_mw,75.1195
dcs_top,setup_slack_ns,0.010799
dcs_top,synth_cells,52290
dcs_top,timed_endpoints,46643
dcs_top,wire_length_um,445845
dcs_top_select,bench_cycles,28314
dcs_top_select,bench_events_per_cycle,8
dcs_top_select,bench_loop_latency_cycles,9
dcs_top_select,bench_results_per_cycle,1
dcs_top_select,cell_area_um2,7638.16
dcs_top_select,core_area_um2,27816.3
dcs_top_select,die_area_um2,29225.7
dcs_top_select,excepted_endpoints,452
dcs_top_select,exceptions,17
dcs_top_select,hold_slack_ns,0.003315
dcs_top_select,max_delays_ns,2.77647
dcs_top_select,period_ns,1.17647
dcs_top_select,power_mw,75.1996
dcs_top_select,setup_slack_ns,0.005467
dcs_top_select,synth_cells,52096
dcs_top_select,timed_endpoints,46671
dcs_top_select,wire_length_um,440625
