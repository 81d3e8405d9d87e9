name,figure,value
anoa_svc,bench_cycles,13506
anoa_svc,bench_output_pixels_per_kcycle,752
anoa_svc,bench_ready_latency_cycles,2
anoa_svc,cell_area_um2,23048.4
anoa_svc,core_area_um2,44403.1
anoa_svc,die_area_um2,45580.7
anoa_svc,excepted_endpoints,51148
anoa_svc,exceptions,11
anoa_svc,hold_slack_ns,0.004845
anoa_svc,max_delays_ns,10.943
anoa_svc,period_ns,0.943
anoa_svc,power_mw,96.3095
anoa_svc,setup_slack_ns,0.001635
anoa_svc,synth_cells,140359
anoa_svc,timed_endpoints,128188
anoa_svc,wire_length_um,983307
anoa_svc_shrink,bench_cycles,13506
anoa_svc_shrink,bench_output_pixels_per_kcycle,752
anoa_svc_shrink,bench_ready_latency_cycles,2
anoa_svc_shrink,cell_area_um2,23061.9
anoa_svc_shrink,core_area_um2,41081.9
anoa_svc_shrink,die_area_um2,42226
anoa_svc_shrink,excepted_endpoints,51148
anoa_svc_shrink,exceptions,11
anoa_svc_shrink,hold_slack_ns,0.005455
anoa_svc_shrink,max_delays_ns,10.943
anoa_svc_shrink,period_ns,0.943
anoa_svc_shrink,power_mw,96.5243
anoa_svc_shrink,setup_slack_ns,0.001063
anoa_svc_shrink,shrink_cells_moved_pct,1.79173
anoa_svc_shrink,synth_cells,140359
anoa_svc_shrink,timed_endpoints,128188
anoa_svc_shrink,wire_length_um,1.0016e+06
