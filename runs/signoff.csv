name,figure,value
anoa_svc,bench_cycles,13506
anoa_svc,bench_output_pixels_per_kcycle,752
anoa_svc,bench_ready_latency_cycles,1
anoa_svc,cell_area_um2,23186.9
anoa_svc,core_area_um2,44394.1
anoa_svc,die_area_um2,45571.6
anoa_svc,excepted_endpoints,160
anoa_svc,exceptions,12
anoa_svc,hold_slack_ns,0.004628
anoa_svc,max_delays_ns,10.943
anoa_svc,period_ns,0.943
anoa_svc,power_mw,96.2998
anoa_svc,setup_slack_ns,0.000878
anoa_svc,synth_cells,141274
anoa_svc,timed_endpoints,101842
anoa_svc,wire_length_um,990612
