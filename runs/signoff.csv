name,figure,value
hau,bench_latency_cycles,19
hau,bench_pixel_cycles,4
hau,cell_area_um2,11202.6
hau,core_area_um2,35495.9
hau,die_area_um2,37149.8
hau,excepted_endpoints,284
hau,exceptions,17
hau,hold_slack_ns,0.000736
hau,max_delays_ns,1
hau,period_ns,1
hau,power_mw,74.1474
hau,setup_slack_ns,0.066672
hau,synth_cells,62988
hau,timed_endpoints,66506
hau,wire_length_um,593283
hau_1200,bench_latency_cycles,19
hau_1200,bench_pixel_cycles,4
hau_1200,cell_area_um2,12014.3
hau_1200,core_area_um2,35495.9
hau_1200,die_area_um2,37149.8
hau_1200,excepted_endpoints,284
hau_1200,exceptions,17
hau_1200,hold_slack_ns,0.001248
hau_1200,max_delays_ns,1.833
hau_1200,period_ns,0.833
hau_1200,power_mw,89.8151
hau_1200,setup_slack_ns,0.051632
hau_1200,synth_cells,66688
hau_1200,timed_endpoints,66506
hau_1200,wire_length_um,615549
hau_5x5,bench_latency_cycles,24
hau_5x5,bench_pixel_cycles,4
hau_5x5,cell_area_um2,32852
hau_5x5,core_area_um2,72760.5
hau_5x5,die_area_um2,75174.2
hau_5x5,excepted_endpoints,284
hau_5x5,exceptions,17
hau_5x5,hold_slack_ns,0.004884
hau_5x5,max_delays_ns,1
hau_5x5,period_ns,1
hau_5x5,power_mw,115.758
hau_5x5,setup_slack_ns,0.074545
hau_5x5,synth_cells,185481
hau_5x5,timed_endpoints,198050
hau_5x5,wire_length_um,1.57448e+06
hau_5x5_drill,bench_latency_cycles,24
hau_5x5_drill,bench_pixel_cycles,4
hau_5x5_drill,cell_area_um2,32825.3
hau_5x5_drill,core_area_um2,72760.5
hau_5x5_drill,die_area_um2,75174.2
hau_5x5_drill,excepted_endpoints,276
hau_5x5_drill,exceptions,17
hau_5x5_drill,hold_slack_ns,0.004382
hau_5x5_drill,max_delays_ns,1
hau_5x5_drill,period_ns,1
hau_5x5_drill,power_mw,115.085
hau_5x5_drill,setup_slack_ns,0.049963
hau_5x5_drill,synth_cells,182011
hau_5x5_drill,timed_endpoints,198050
hau_5x5_drill,wire_length_um,1.55043e+06
hau_drill,bench_latency_cycles,19
hau_drill,bench_pixel_cycles,4
hau_drill,cell_area_um2,11184.1
hau_drill,core_area_um2,35495.9
hau_drill,die_area_um2,37149.8
hau_drill,excepted_endpoints,276
hau_drill,exceptions,17
hau_drill,hold_slack_ns,0.001551
hau_drill,max_delays_ns,1
hau_drill,period_ns,1
hau_drill,power_mw,73.9695
hau_drill,setup_slack_ns,0.028846
hau_drill,synth_cells,62970
hau_drill,timed_endpoints,66506
hau_drill,wire_length_um,580971
