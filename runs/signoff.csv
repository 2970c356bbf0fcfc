name,figure,value
hau,bench_latency_cycles,19
hau,bench_pixel_cycles,4
hau,cell_area_um2,11556.5
hau,core_area_um2,35495.9
hau,die_area_um2,37149.8
hau,excepted_endpoints,276
hau,exceptions,17
hau,hold_slack_ns,0.011062
hau,max_delays_ns,1
hau,period_ns,1
hau,power_mw,75.1342
hau,setup_slack_ns,0.059456
hau,synth_cells,62854
hau,timed_endpoints,66500
hau,wire_length_um,585318
hau_1200,bench_latency_cycles,19
hau_1200,bench_pixel_cycles,4
hau_1200,cell_area_um2,12267.5
hau_1200,core_area_um2,35495.9
hau_1200,die_area_um2,37149.8
hau_1200,excepted_endpoints,276
hau_1200,exceptions,17
hau_1200,hold_slack_ns,0.01399
hau_1200,max_delays_ns,1.833
hau_1200,period_ns,0.833
hau_1200,power_mw,91.7654
hau_1200,setup_slack_ns,0.037715
hau_1200,synth_cells,67112
hau_1200,timed_endpoints,66500
hau_1200,wire_length_um,609955
