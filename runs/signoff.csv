name,figure,value
lacewing_mctx-a,bench_active_carriers,16
lacewing_mctx-a,bench_cycles,37352
lacewing_mctx-a,bench_sample_interval_max_cycles,11
lacewing_mctx-a,bench_sample_interval_min_cycles,11
lacewing_mctx-a,cell_area_um2,604139
lacewing_mctx-a,core_area_um2,1.75112e+06
lacewing_mctx-a,die_area_um2,1.82495e+06
lacewing_mctx-a,excepted_endpoints,332
lacewing_mctx-a,exceptions,24
lacewing_mctx-a,hold_slack_ns,0.055718
lacewing_mctx-a,max_delays_ns,67.1
lacewing_mctx-a,period_ns,7.1
lacewing_mctx-a,power_mw,56.5501
lacewing_mctx-a,setup_slack_ns,0.148118
lacewing_mctx-a,synth_cells,34953
lacewing_mctx-a,timed_endpoints,17341
lacewing_mctx-a,wire_length_um,2.02248e+06
lacewing_mctx-b,bench_active_carriers,16
lacewing_mctx-b,bench_cycles,37352
lacewing_mctx-b,bench_sample_interval_max_cycles,11
lacewing_mctx-b,bench_sample_interval_min_cycles,11
lacewing_mctx-b,cell_area_um2,616992
lacewing_mctx-b,core_area_um2,1.75112e+06
lacewing_mctx-b,die_area_um2,1.82495e+06
lacewing_mctx-b,excepted_endpoints,332
lacewing_mctx-b,exceptions,24
lacewing_mctx-b,hold_slack_ns,0.035672
lacewing_mctx-b,max_delays_ns,67.1
lacewing_mctx-b,period_ns,7.1
lacewing_mctx-b,power_mw,56.5868
lacewing_mctx-b,setup_slack_ns,0.136507
lacewing_mctx-b,synth_cells,34953
lacewing_mctx-b,timed_endpoints,17341
lacewing_mctx-b,wire_length_um,2.02767e+06
lacewing_mctx-b1,bench_active_carriers,16
lacewing_mctx-b1,bench_cycles,37352
lacewing_mctx-b1,bench_sample_interval_max_cycles,11
lacewing_mctx-b1,bench_sample_interval_min_cycles,11
lacewing_mctx-b1,cell_area_um2,616992
lacewing_mctx-b1,core_area_um2,1.75112e+06
lacewing_mctx-b1,die_area_um2,1.82495e+06
lacewing_mctx-b1,excepted_endpoints,332
lacewing_mctx-b1,exceptions,24
lacewing_mctx-b1,hold_slack_ns,0.035672
lacewing_mctx-b1,max_delays_ns,67.1
lacewing_mctx-b1,period_ns,7.1
lacewing_mctx-b1,power_mw,56.6079
lacewing_mctx-b1,setup_slack_ns,0.136507
lacewing_mctx-b1,synth_cells,34713
lacewing_mctx-b1,timed_endpoints,17353
lacewing_mctx-b1,wire_length_um,2.03088e+06
lacewing_mctx-c,bench_active_carriers,16
lacewing_mctx-c,bench_cycles,37352
lacewing_mctx-c,bench_sample_interval_max_cycles,11
lacewing_mctx-c,bench_sample_interval_min_cycles,11
lacewing_mctx-c,cell_area_um2,588499
lacewing_mctx-c,core_area_um2,1.75112e+06
lacewing_mctx-c,die_area_um2,1.82495e+06
lacewing_mctx-c,excepted_endpoints,332
lacewing_mctx-c,exceptions,24
lacewing_mctx-c,hold_slack_ns,0.019153
lacewing_mctx-c,max_delays_ns,67.1
lacewing_mctx-c,period_ns,7.1
lacewing_mctx-c,power_mw,45.5349
lacewing_mctx-c,setup_slack_ns,0.234136
lacewing_mctx-c,synth_cells,34713
lacewing_mctx-c,timed_endpoints,17353
lacewing_mctx-c,wire_length_um,2.0086e+06
lacewing_mctx-d,bench_active_carriers,16
lacewing_mctx-d,bench_cycles,37352
lacewing_mctx-d,bench_sample_interval_max_cycles,11
lacewing_mctx-d,bench_sample_interval_min_cycles,11
lacewing_mctx-d,cell_area_um2,616827
lacewing_mctx-d,core_area_um2,1.57426e+06
lacewing_mctx-d,die_area_um2,1.64203e+06
lacewing_mctx-d,excepted_endpoints,332
lacewing_mctx-d,exceptions,24
lacewing_mctx-d,hold_slack_ns,0.009955
lacewing_mctx-d,max_delays_ns,67.1
lacewing_mctx-d,period_ns,7.1
lacewing_mctx-d,power_mw,47.5931
lacewing_mctx-d,setup_slack_ns,0.020859
lacewing_mctx-d,synth_cells,34713
lacewing_mctx-d,timed_endpoints,17353
lacewing_mctx-d,wire_length_um,2.23738e+06
