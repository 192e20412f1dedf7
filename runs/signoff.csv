name,figure,value
sic,bench_cycles_per_sample,14
sic,bench_latency_cycles,31.82
sic,cell_area_um2,942746
sic,core_area_um2,2.32573e+06
sic,die_area_um2,2.49212e+06
sic,excepted_endpoints,488
sic,exceptions,8
sic,hold_slack_ns,0.023049
sic,max_delays_ns,8.695
sic,period_ns,8.695
sic,power_mw,51.882
sic,setup_slack_ns,0.333336
sic,synth_cells,41881
sic,timed_endpoints,33960
sic,wire_length_um,3.06615e+06
