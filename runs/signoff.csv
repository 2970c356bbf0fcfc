name,figure,value
hau,bench_latency_cycles,18
hau,bench_pixel_cycles,4
hau,cell_area_um2,12005.9
hau,core_area_um2,37011.9
hau,die_area_um2,38704.1
hau,excepted_endpoints,276
hau,exceptions,17
hau,hold_slack_ns,0.013173
hau,max_delays_ns,1
hau,period_ns,1
hau,power_mw,81.3731
hau,setup_slack_ns,0.050436
hau,synth_cells,72254
hau,timed_endpoints,62345
hau,wire_length_um,777025
