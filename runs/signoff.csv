name,figure,value
hau,bench_latency_cycles,17
hau,bench_pixel_cycles,4
hau,cell_area_um2,10627.3
hau,core_area_um2,37011.9
hau,die_area_um2,38704.1
hau,excepted_endpoints,276
hau,exceptions,17
hau,hold_slack_ns,0.007262
hau,max_delays_ns,1
hau,period_ns,1
hau,power_mw,78.3286
hau,setup_slack_ns,0.035003
hau,synth_cells,64713
hau,timed_endpoints,56855
hau,wire_length_um,669722
