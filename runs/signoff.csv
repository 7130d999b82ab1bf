name,figure,value
jibe_sq,bench_retire_to_release_cycles,5
jibe_sq,bench_stores_per_cycle,2
jibe_sq,cell_area_um2,7230.43
jibe_sq,core_area_um2,13972.6
jibe_sq,die_area_um2,15043.1
jibe_sq,excepted_endpoints,461
jibe_sq,exceptions,9
jibe_sq,hold_slack_ns,0.008786
jibe_sq,max_delays_ns,11.176
jibe_sq,period_ns,1.176
jibe_sq,power_mw,50.0508
jibe_sq,setup_slack_ns,0.080002
jibe_sq,store_rate_gsps,1.70068
jibe_sq,synth_cells,44744
jibe_sq,timed_endpoints,38771
jibe_sq,wire_length_um,405699
