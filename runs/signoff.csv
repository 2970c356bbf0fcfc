name,figure,value
hau,bench_latency_cycles,18
hau,bench_pixel_cycles,4
hau,cell_area_um2,11973.1
hau,core_area_um2,35495.9
hau,die_area_um2,37149.8
hau,excepted_endpoints,276
hau,exceptions,17
hau,hold_slack_ns,0.014428
hau,max_delays_ns,1
hau,period_ns,1
hau,power_mw,81.2364
hau,setup_slack_ns,0.053183
hau,synth_cells,72245
hau,timed_endpoints,62370
hau,wire_length_um,779195
