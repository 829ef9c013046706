name,figure,value
ltm,bench_latency_cycles_w128,222
ltm,bench_latency_cycles_w512,798
ltm,bench_latency_cycles_w72,174
ltm,bench_line_cycles,256
ltm,cell_area_um2,22079.9
ltm,core_area_um2,70309.6
ltm,die_area_um2,71637
ltm,excepted_endpoints,0
ltm,exceptions,4
ltm,hold_slack_ns,0.002376
ltm,period_ns,1
ltm,power_mw,172.173
ltm,setup_slack_ns,0.052327
ltm,synth_cells,107522
ltm,timed_endpoints,116780
ltm,wire_length_um,1.15625e+06
ltm_eco,bench_latency_cycles_w128,222
ltm_eco,bench_latency_cycles_w512,798
ltm_eco,bench_latency_cycles_w72,174
ltm_eco,bench_line_cycles,256
ltm_eco,cell_area_um2,22099.6
ltm_eco,core_area_um2,70309.6
ltm_eco,die_area_um2,71637
ltm_eco,eco_changed_pct,1.86492
ltm_eco,excepted_endpoints,0
ltm_eco,exceptions,4
ltm_eco,hold_slack_ns,0.006697
ltm_eco,period_ns,1
ltm_eco,power_mw,172.952
ltm_eco,setup_slack_ns,0.04796
ltm_eco,synth_cells,107522
ltm_eco,timed_endpoints,116780
ltm_eco,wire_length_um,1.15669e+06
