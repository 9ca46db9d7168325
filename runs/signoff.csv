name,figure,value
pau_tile,bench_dense_force0_ready_pct,96
pau_tile,bench_dense_force1_ready_pct,96
pau_tile,bench_dense_force2_ready_pct,96
pau_tile,bench_dense_force3_ready_pct,96
pau_tile,bench_dense_pass_cycles,8680
pau_tile,bench_pass_cycles,16384
pau_tile,bench_short_sweep_pass_cycles,2125
pau_tile,bench_step_cycles,16493
pau_tile,cell_area_um2,4384.4
pau_tile,core_area_um2,9069.93
pau_tile,die_area_um2,9494.5
pau_tile,excepted_endpoints,89
pau_tile,exceptions,5
pau_tile,hold_slack_ns,0.004951
pau_tile,period_ns,0.909
pau_tile,power_mw,13.2442
pau_tile,setup_slack_ns,0.016839
pau_tile,synth_cells,21865
pau_tile,timed_endpoints,24400
pau_tile,wire_length_um,141231
pau_top,bench_dense_force0_ready_pct,96
pau_top,bench_dense_force1_ready_pct,96
pau_top,bench_dense_force2_ready_pct,96
pau_top,bench_dense_force3_ready_pct,96
pau_top,bench_dense_pass_cycles,8680
pau_top,bench_pass_cycles,16384
pau_top,bench_short_sweep_pass_cycles,2125
pau_top,bench_step_cycles,16493
pau_top,cell_area_um2,8983.86
pau_top,core_area_um2,133519
pau_top,die_area_um2,135203
pau_top,excepted_endpoints,296
pau_top,exceptions,24
pau_top,hold_slack_ns,0.009846
pau_top,max_delays_ns,0.909
pau_top,period_ns,0.909
pau_top,power_mw,96.6084
pau_top,setup_slack_ns,0.025044
pau_top,synth_cells,45359
pau_top,timed_endpoints,52504
pau_top,wire_length_um,683981
