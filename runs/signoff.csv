name,figure,value
sic,bench_cycles_per_sample,14
sic,bench_latency_cycles,31.82
sic,cell_area_um2,936851
sic,core_area_um2,2.31459e+06
sic,die_area_um2,2.48059e+06
sic,excepted_endpoints,488
sic,exceptions,8
sic,hold_slack_ns,0.040848
sic,max_delays_ns,8.695
sic,period_ns,8.695
sic,power_mw,51.2807
sic,setup_slack_ns,0.394971
sic,synth_cells,40990
sic,timed_endpoints,33987
sic,wire_length_um,3.01478e+06
sic_clip,bench_cycles_per_sample,14
sic_clip,bench_latency_cycles,31.82
sic_clip,cell_area_um2,943780
sic_clip,core_area_um2,2.31459e+06
sic_clip,die_area_um2,2.48059e+06
sic_clip,excepted_endpoints,488
sic_clip,exceptions,8
sic_clip,hold_slack_ns,0.039655
sic_clip,max_delays_ns,8.695
sic_clip,period_ns,8.695
sic_clip,power_mw,51.9691
sic_clip,setup_slack_ns,0.484221
sic_clip,synth_cells,41514
sic_clip,timed_endpoints,33981
sic_clip,wire_length_um,3.08418e+06
sic_metal,bench_cycles_per_sample,14
sic_metal,bench_latency_cycles,31.82
sic_metal,cell_area_um2,948592
sic_metal,core_area_um2,2.31459e+06
sic_metal,die_area_um2,2.48059e+06
sic_metal,excepted_endpoints,488
sic_metal,exceptions,8
sic_metal,hold_slack_ns,0.039668
sic_metal,max_delays_ns,8.695
sic_metal,period_ns,8.695
sic_metal,power_mw,51.9726
sic_metal,setup_slack_ns,0.483459
sic_metal,synth_cells,41599
sic_metal,timed_endpoints,33981
sic_metal,wire_length_um,3.08975e+06
sic_spare,bench_cycles_per_sample,14
sic_spare,bench_latency_cycles,31.82
sic_spare,cell_area_um2,948592
sic_spare,core_area_um2,2.31459e+06
sic_spare,die_area_um2,2.48059e+06
sic_spare,excepted_endpoints,488
sic_spare,exceptions,8
sic_spare,hold_slack_ns,0.039668
sic_spare,max_delays_ns,8.695
sic_spare,period_ns,8.695
sic_spare,power_mw,51.9724
sic_spare,setup_slack_ns,0.483468
sic_spare,synth_cells,41514
sic_spare,timed_endpoints,33981
sic_spare,wire_length_um,3.08958e+06
