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
jibe_sq-950mhz,bench_retire_to_release_cycles,5
jibe_sq-950mhz,bench_stores_per_cycle,2
jibe_sq-950mhz,bench_word_pair_stores_per_cycle,2
jibe_sq-950mhz,cell_area_um2,7438.64
jibe_sq-950mhz,core_area_um2,13967.6
jibe_sq-950mhz,die_area_um2,15037.9
jibe_sq-950mhz,excepted_endpoints,465
jibe_sq-950mhz,exceptions,9
jibe_sq-950mhz,hold_slack_ns,0.009431
jibe_sq-950mhz,max_delays_ns,11.052
jibe_sq-950mhz,period_ns,1.052
jibe_sq-950mhz,power_mw,49.0701
jibe_sq-950mhz,setup_slack_ns,0.049833
jibe_sq-950mhz,store_rate_950mhz_gsps,1.90114
jibe_sq-950mhz,store_rate_gsps,1.90114
jibe_sq-950mhz,synth_cells,41580
jibe_sq-950mhz,timed_endpoints,42661
jibe_sq-950mhz,wire_length_um,398576
jibe_sq-eco1,bench_retire_to_release_cycles,5
jibe_sq-eco1,bench_stores_per_cycle,2
jibe_sq-eco1,bench_word_pair_stores_per_cycle,2
jibe_sq-eco1,cell_area_um2,7508.36
jibe_sq-eco1,core_area_um2,13967.6
jibe_sq-eco1,die_area_um2,15037.9
jibe_sq-eco1,excepted_endpoints,465
jibe_sq-eco1,exceptions,9
jibe_sq-eco1,hold_slack_ns,0.006397
jibe_sq-eco1,max_delays_ns,11.176
jibe_sq-eco1,period_ns,1.176
jibe_sq-eco1,power_mw,45.7128
jibe_sq-eco1,setup_slack_ns,0.084402
jibe_sq-eco1,store_rate_gsps,1.70068
jibe_sq-eco1,synth_cells,41627
jibe_sq-eco1,timed_endpoints,42661
jibe_sq-eco1,wire_length_um,407002
jibe_sq_compact,bench_retire_to_release_cycles,5
jibe_sq_compact,bench_stores_per_cycle,2
jibe_sq_compact,bench_word_pair_stores_per_cycle,2
jibe_sq_compact,cell_area_um2,7539.3
jibe_sq_compact,core_area_um2,11761.9
jibe_sq_compact,die_area_um2,12745.4
jibe_sq_compact,excepted_endpoints,465
jibe_sq_compact,exceptions,9
jibe_sq_compact,hold_slack_ns,0.008822
jibe_sq_compact,max_delays_ns,11.176
jibe_sq_compact,period_ns,1.176
jibe_sq_compact,power_mw,45.4934
jibe_sq_compact,setup_slack_ns,0.087524
jibe_sq_compact,store_rate_gsps,1.70068
jibe_sq_compact,synth_cells,41627
jibe_sq_compact,timed_endpoints,42661
jibe_sq_compact,wire_length_um,355213
jibe_sq_compact-eco2,bench_retire_to_release_cycles,5
jibe_sq_compact-eco2,bench_stores_per_cycle,2
jibe_sq_compact-eco2,bench_word_pair_stores_per_cycle,2
jibe_sq_compact-eco2,cell_area_um2,7539.3
jibe_sq_compact-eco2,core_area_um2,11761.9
jibe_sq_compact-eco2,die_area_um2,12745.4
jibe_sq_compact-eco2,excepted_endpoints,465
jibe_sq_compact-eco2,exceptions,9
jibe_sq_compact-eco2,hold_slack_ns,0.008822
jibe_sq_compact-eco2,max_delays_ns,11.176
jibe_sq_compact-eco2,period_ns,1.176
jibe_sq_compact-eco2,power_mw,45.4955
jibe_sq_compact-eco2,setup_slack_ns,0.087427
jibe_sq_compact-eco2,store_rate_gsps,1.70068
jibe_sq_compact-eco2,synth_cells,41496
jibe_sq_compact-eco2,timed_endpoints,42663
jibe_sq_compact-eco2,wire_length_um,355381
jibe_sq_compact_lp,bench_retire_to_release_cycles,5
jibe_sq_compact_lp,bench_stores_per_cycle,2
jibe_sq_compact_lp,bench_word_pair_stores_per_cycle,2
jibe_sq_compact_lp,cell_area_um2,7374.27
jibe_sq_compact_lp,core_area_um2,11761.9
jibe_sq_compact_lp,die_area_um2,12745.4
jibe_sq_compact_lp,excepted_endpoints,465
jibe_sq_compact_lp,exceptions,9
jibe_sq_compact_lp,hold_slack_ns,0.007701
jibe_sq_compact_lp,max_delays_ns,11.176
jibe_sq_compact_lp,period_ns,1.176
jibe_sq_compact_lp,power_mw,43.3392
jibe_sq_compact_lp,power_outside_banks_mw,11.3758
jibe_sq_compact_lp,setup_slack_ns,0.105167
jibe_sq_compact_lp,store_rate_gsps,1.70068
jibe_sq_compact_lp,synth_cells,41547
jibe_sq_compact_lp,timed_endpoints,42666
jibe_sq_compact_lp,wire_length_um,362991
jibe_sq_compact_rf64,bench_retire_to_release_cycles,5
jibe_sq_compact_rf64,bench_stores_per_cycle,2
jibe_sq_compact_rf64,bench_word_pair_stores_per_cycle,2
jibe_sq_compact_rf64,cell_area_um2,6638.06
jibe_sq_compact_rf64,core_area_um2,11761.9
jibe_sq_compact_rf64,die_area_um2,12745.4
jibe_sq_compact_rf64,excepted_endpoints,465
jibe_sq_compact_rf64,exceptions,9
jibe_sq_compact_rf64,hold_slack_ns,0.008768
jibe_sq_compact_rf64,max_delays_ns,11.176
jibe_sq_compact_rf64,period_ns,1.176
jibe_sq_compact_rf64,power_mw,40.1848
jibe_sq_compact_rf64,power_outside_banks_mw,10.5963
jibe_sq_compact_rf64,setup_slack_ns,0.10995
jibe_sq_compact_rf64,store_rate_gsps,1.70068
jibe_sq_compact_rf64,synth_cells,37891
jibe_sq_compact_rf64,timed_endpoints,37152
jibe_sq_compact_rf64,wire_length_um,312646
