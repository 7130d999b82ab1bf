name,figure,value
jibe_sq,bench_retire_to_release_cycles,5
jibe_sq,bench_stores_per_cycle,2
jibe_sq,cell_area_um2,7459.96
jibe_sq,core_area_um2,13967.6
jibe_sq,die_area_um2,15037.9
jibe_sq,excepted_endpoints,465
jibe_sq,exceptions,9
jibe_sq,hold_slack_ns,0.006396
jibe_sq,max_delays_ns,11.176
jibe_sq,period_ns,1.176
jibe_sq,power_mw,45.5807
jibe_sq,setup_slack_ns,0.086892
jibe_sq,store_rate_gsps,1.70068
jibe_sq,synth_cells,41407
jibe_sq,timed_endpoints,42651
jibe_sq,wire_length_um,403492
