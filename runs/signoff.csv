name,figure,value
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
