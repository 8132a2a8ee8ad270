name,figure,value
ltm_tile,bench_absorb_cycles,27
ltm_tile,bench_settings_loop_cycles,8
ltm_tile,bench_workload_end_ns,67545
ltm_tile,bench_workload_start_ns,1126
ltm_tile,cell_area_um2,4264.64
ltm_tile,core_area_um2,7019.75
ltm_tile,die_area_um2,7345.05
ltm_tile,excepted_endpoints,0
ltm_tile,exceptions,2
ltm_tile,hold_slack_ns,0.010159
ltm_tile,period_ns,0.888
ltm_tile,power_mw,15.8316
ltm_tile,setup_slack_ns,0.030255
ltm_tile,synth_cells,29637
ltm_tile,timed_endpoints,16622
ltm_tile,wire_length_um,123152
ltm_top,bench_absorb_cycles,27
ltm_top,bench_settings_loop_cycles,8
ltm_top,bench_workload_end_ns,67545
ltm_top,bench_workload_start_ns,1126
ltm_top,cell_area_um2,7448.76
ltm_top,core_area_um2,134821
ltm_top,die_area_um2,135874
ltm_top,excepted_endpoints,458
ltm_top,exceptions,28
ltm_top,hold_slack_ns,0.001367
ltm_top,max_delays_ns,5.888
ltm_top,period_ns,0.888
ltm_top,power_mw,245.461
ltm_top,setup_slack_ns,0.002271
ltm_top,synth_cells,36414
ltm_top,timed_endpoints,40900
ltm_top,wire_length_um,945837
