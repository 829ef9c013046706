name,figure,value
ltm,bench_latency_cycles_w128,222
ltm,bench_latency_cycles_w512,798
ltm,bench_latency_cycles_w72,174
ltm,bench_line_cycles,256
ltm,cell_area_um2,20283.2
ltm,core_area_um2,67851.5
ltm,die_area_um2,69155.5
ltm,excepted_endpoints,0
ltm,exceptions,4
ltm,hold_slack_ns,0.009923
ltm,period_ns,1
ltm,power_mw,137.093
ltm,setup_slack_ns,0.027142
ltm,synth_cells,98804
ltm,timed_endpoints,107396
ltm,wire_length_um,1.04619e+06
ltm_eco,bench_latency_cycles_w128,222
ltm_eco,bench_latency_cycles_w512,798
ltm_eco,bench_latency_cycles_w72,174
ltm_eco,bench_line_cycles,256
ltm_eco,cell_area_um2,20283.2
ltm_eco,core_area_um2,67851.5
ltm_eco,die_area_um2,69155.5
ltm_eco,excepted_endpoints,0
ltm_eco,exceptions,4
ltm_eco,hold_slack_ns,0.010367
ltm_eco,period_ns,1
ltm_eco,power_mw,137.693
ltm_eco,setup_slack_ns,0.023211
ltm_eco,synth_cells,98804
ltm_eco,timed_endpoints,107396
ltm_eco,wire_length_um,1.04619e+06
