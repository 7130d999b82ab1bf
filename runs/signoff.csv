name,figure,value
jibe_sq,bench_retire_to_release_cycles,5
jibe_sq,bench_stores_per_cycle,2
jibe_sq,cell_area_um2,7466.26
jibe_sq,core_area_um2,13967.6
jibe_sq,die_area_um2,15037.9
jibe_sq,excepted_endpoints,465
jibe_sq,exceptions,9
jibe_sq,hold_slack_ns,0.007855
jibe_sq,max_delays_ns,11.176
jibe_sq,period_ns,1.176
jibe_sq,power_mw,45.4687
jibe_sq,setup_slack_ns,0.090776
jibe_sq,store_rate_gsps,1.70068
jibe_sq,synth_cells,41528
jibe_sq,timed_endpoints,42651
jibe_sq,wire_length_um,388736
jibe_sq-950mhz,bench_retire_to_release_cycles,5
jibe_sq-950mhz,bench_stores_per_cycle,2
jibe_sq-950mhz,bench_word_pair_stores_per_cycle,2
jibe_sq-950mhz,cell_area_um2,7428.01
jibe_sq-950mhz,core_area_um2,13967.6
jibe_sq-950mhz,die_area_um2,15037.9
jibe_sq-950mhz,excepted_endpoints,465
jibe_sq-950mhz,exceptions,9
jibe_sq-950mhz,hold_slack_ns,0.009258
jibe_sq-950mhz,max_delays_ns,11.052
jibe_sq-950mhz,period_ns,1.052
jibe_sq-950mhz,power_mw,49.1777
jibe_sq-950mhz,setup_slack_ns,0.04877
jibe_sq-950mhz,store_rate_950mhz_gsps,1.90114
jibe_sq-950mhz,store_rate_gsps,1.90114
jibe_sq-950mhz,synth_cells,41579
jibe_sq-950mhz,timed_endpoints,42661
jibe_sq-950mhz,wire_length_um,403126
jibe_sq-eco1,bench_retire_to_release_cycles,5
jibe_sq-eco1,bench_stores_per_cycle,2
jibe_sq-eco1,bench_word_pair_stores_per_cycle,2
jibe_sq-eco1,cell_area_um2,7463.52
jibe_sq-eco1,core_area_um2,13967.6
jibe_sq-eco1,die_area_um2,15037.9
jibe_sq-eco1,excepted_endpoints,465
jibe_sq-eco1,exceptions,9
jibe_sq-eco1,hold_slack_ns,0.008462
jibe_sq-eco1,max_delays_ns,11.176
jibe_sq-eco1,period_ns,1.176
jibe_sq-eco1,power_mw,45.5616
jibe_sq-eco1,setup_slack_ns,0.094455
jibe_sq-eco1,store_rate_gsps,1.70068
jibe_sq-eco1,synth_cells,41642
jibe_sq-eco1,timed_endpoints,42661
jibe_sq-eco1,wire_length_um,386186
jibe_sq_compact,bench_retire_to_release_cycles,5
jibe_sq_compact,bench_stores_per_cycle,2
jibe_sq_compact,bench_word_pair_stores_per_cycle,2
jibe_sq_compact,cell_area_um2,7532.17
jibe_sq_compact,core_area_um2,11761.9
jibe_sq_compact,die_area_um2,12745.4
jibe_sq_compact,excepted_endpoints,465
jibe_sq_compact,exceptions,9
jibe_sq_compact,hold_slack_ns,0.008545
jibe_sq_compact,max_delays_ns,11.176
jibe_sq_compact,period_ns,1.176
jibe_sq_compact,power_mw,45.3983
jibe_sq_compact,setup_slack_ns,0.102757
jibe_sq_compact,store_rate_gsps,1.70068
jibe_sq_compact,synth_cells,41642
jibe_sq_compact,timed_endpoints,42661
jibe_sq_compact,wire_length_um,353289
jibe_sq_compact-eco2,bench_retire_to_release_cycles,5
jibe_sq_compact-eco2,bench_stores_per_cycle,2
jibe_sq_compact-eco2,bench_word_pair_stores_per_cycle,2
jibe_sq_compact-eco2,cell_area_um2,7517.21
jibe_sq_compact-eco2,core_area_um2,11761.9
jibe_sq_compact-eco2,die_area_um2,12745.4
jibe_sq_compact-eco2,excepted_endpoints,465
jibe_sq_compact-eco2,exceptions,9
jibe_sq_compact-eco2,hold_slack_ns,0.002785
jibe_sq_compact-eco2,max_delays_ns,11.176
jibe_sq_compact-eco2,period_ns,1.176
jibe_sq_compact-eco2,power_mw,45.6306
jibe_sq_compact-eco2,setup_slack_ns,0.067095
jibe_sq_compact-eco2,store_rate_gsps,1.70068
jibe_sq_compact-eco2,synth_cells,41553
jibe_sq_compact-eco2,timed_endpoints,42666
jibe_sq_compact-eco2,wire_length_um,372320
jibe_sq_compact_lp,bench_retire_to_release_cycles,5
jibe_sq_compact_lp,bench_stores_per_cycle,2
jibe_sq_compact_lp,bench_word_pair_stores_per_cycle,2
jibe_sq_compact_lp,cell_area_um2,7390.21
jibe_sq_compact_lp,core_area_um2,11761.9
jibe_sq_compact_lp,die_area_um2,12745.4
jibe_sq_compact_lp,excepted_endpoints,465
jibe_sq_compact_lp,exceptions,9
jibe_sq_compact_lp,hold_slack_ns,0.006726
jibe_sq_compact_lp,max_delays_ns,11.176
jibe_sq_compact_lp,period_ns,1.176
jibe_sq_compact_lp,power_mw,43.2588
jibe_sq_compact_lp,power_outside_banks_mw,11.2827
jibe_sq_compact_lp,setup_slack_ns,0.103883
jibe_sq_compact_lp,store_rate_gsps,1.70068
jibe_sq_compact_lp,synth_cells,41527
jibe_sq_compact_lp,timed_endpoints,42666
jibe_sq_compact_lp,wire_length_um,367724
jibe_sq_compact_rf64,bench_retire_to_release_cycles,5
jibe_sq_compact_rf64,bench_stores_per_cycle,2
jibe_sq_compact_rf64,bench_word_pair_stores_per_cycle,2
jibe_sq_compact_rf64,cell_area_um2,6622.13
jibe_sq_compact_rf64,core_area_um2,11761.9
jibe_sq_compact_rf64,die_area_um2,12745.4
jibe_sq_compact_rf64,excepted_endpoints,465
jibe_sq_compact_rf64,exceptions,9
jibe_sq_compact_rf64,hold_slack_ns,0.008807
jibe_sq_compact_rf64,max_delays_ns,11.176
jibe_sq_compact_rf64,period_ns,1.176
jibe_sq_compact_rf64,power_mw,40.0413
jibe_sq_compact_rf64,power_outside_banks_mw,10.4497
jibe_sq_compact_rf64,setup_slack_ns,0.100325
jibe_sq_compact_rf64,store_rate_gsps,1.70068
jibe_sq_compact_rf64,synth_cells,37928
jibe_sq_compact_rf64,timed_endpoints,37152
jibe_sq_compact_rf64,wire_length_um,314785
