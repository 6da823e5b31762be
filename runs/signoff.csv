name,figure,value
towanda_lmc,bench_cycles,13903
towanda_lmc,bench_latency_cycles,8
towanda_lmc,bench_positions_per_cycle,3.723
towanda_lmc,bench_small_block_positions_per_cycle,0.525
towanda_lmc,cell_area_um2,12943.3
towanda_lmc,core_area_um2,49367.4
towanda_lmc,die_area_um2,51961.7
towanda_lmc,excepted_endpoints,1420
towanda_lmc,exceptions,17
towanda_lmc,hold_slack_ns,0.011511
towanda_lmc,max_delays_ns,30.35
towanda_lmc,period_ns,1
towanda_lmc,power_mw,90.6554
towanda_lmc,setup_slack_ns,0.051004
towanda_lmc,synth_cells,62697
towanda_lmc,timed_endpoints,159952
towanda_lmc,wire_length_um,816606
towanda_lmc_1_2,bench_cycles,13903
towanda_lmc_1_2,bench_latency_cycles,8
towanda_lmc_1_2,bench_positions_per_cycle,3.723
towanda_lmc_1_2,bench_small_block_positions_per_cycle,0.525
towanda_lmc_1_2,cell_area_um2,13270.1
towanda_lmc_1_2,core_area_um2,49367.4
towanda_lmc_1_2,die_area_um2,51961.7
towanda_lmc_1_2,excepted_endpoints,648
towanda_lmc_1_2,exceptions,14
towanda_lmc_1_2,hold_slack_ns,0.013373
towanda_lmc_1_2,max_delays_ns,11.5
towanda_lmc_1_2,period_ns,1
towanda_lmc_1_2,power_mw,115.631
towanda_lmc_1_2,setup_slack_ns,0.107767
towanda_lmc_1_2,synth_cells,76610
towanda_lmc_1_2,timed_endpoints,139320
towanda_lmc_1_2,wire_length_um,703352
