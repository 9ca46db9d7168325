name,figure,value
pau_tile,bench_dense_force0_ready_pct,96
pau_tile,bench_dense_force1_ready_pct,96
pau_tile,bench_dense_force2_ready_pct,96
pau_tile,bench_dense_force3_ready_pct,96
pau_tile,bench_dense_pass_cycles,8680
pau_tile,bench_pass_cycles,16384
pau_tile,bench_short_sweep_pass_cycles,2125
pau_tile,bench_step_cycles,16492
pau_tile,cell_area_um2,4375.79
pau_tile,core_area_um2,9069.93
pau_tile,die_area_um2,9494.5
pau_tile,excepted_endpoints,89
pau_tile,exceptions,5
pau_tile,hold_slack_ns,0.007265
pau_tile,period_ns,0.909
pau_tile,power_mw,13.2897
pau_tile,setup_slack_ns,0.025058
pau_tile,synth_cells,21865
pau_tile,timed_endpoints,24400
pau_tile,wire_length_um,140985
