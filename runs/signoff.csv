name,figure,value
vertexer,bench_event_interval_cycles,298
vertexer,bench_idle_end_ns,2987
vertexer,bench_idle_start_ns,164
vertexer,bench_record_latency_cycles,486
vertexer,bench_unequal_rate_interval_cycles,331
vertexer,cell_area_um2,5722.82
vertexer,core_area_um2,18889.7
vertexer,die_area_um2,19803.5
vertexer,excepted_endpoints,8
vertexer,exceptions,3
vertexer,hold_slack_ns,0.010448
vertexer,max_delays_ns,0.47
vertexer,period_ns,0.941
vertexer,power_mw,62.0734
vertexer,setup_slack_ns,0.036792
vertexer,synth_cells,28520
vertexer,timed_endpoints,42384
vertexer,wire_length_um,255357
vertexer_1125,bench_event_interval_cycles,298
vertexer_1125,bench_idle_end_ns,2818
vertexer_1125,bench_idle_start_ns,155
vertexer_1125,bench_record_latency_cycles,486
vertexer_1125,bench_unequal_rate_interval_cycles,331
vertexer_1125,cell_area_um2,5722.14
vertexer_1125,core_area_um2,18889.7
vertexer_1125,die_area_um2,19803.5
vertexer_1125,excepted_endpoints,8
vertexer_1125,exceptions,4
vertexer_1125,hold_slack_ns,0.004351
vertexer_1125,max_delays_ns,0.47
vertexer_1125,period_ns,0.888
vertexer_1125,power_mw,65.8401
vertexer_1125,setup_slack_ns,0.002853
vertexer_1125,synth_cells,28681
vertexer_1125,timed_endpoints,34216
vertexer_1125,wire_length_um,261414
vertexer_1125_eco2,bench_event_interval_cycles,298
vertexer_1125_eco2,bench_idle_end_ns,2818
vertexer_1125_eco2,bench_idle_start_ns,155
vertexer_1125_eco2,bench_record_latency_cycles,486
vertexer_1125_eco2,bench_unequal_rate_interval_cycles,331
vertexer_1125_eco2,cell_area_um2,5708.03
vertexer_1125_eco2,core_area_um2,18889.7
vertexer_1125_eco2,die_area_um2,19803.5
vertexer_1125_eco2,excepted_endpoints,8
vertexer_1125_eco2,exceptions,3
vertexer_1125_eco2,hold_slack_ns,0.002469
vertexer_1125_eco2,max_delays_ns,0.47
vertexer_1125_eco2,period_ns,0.888
vertexer_1125_eco2,power_mw,65.8463
vertexer_1125_eco2,setup_slack_ns,0.00101
vertexer_1125_eco2,synth_cells,28754
vertexer_1125_eco2,timed_endpoints,42432
vertexer_1125_eco2,wire_length_um,261686
vertexer_1200,bench_event_interval_cycles,300
vertexer_1200,bench_idle_end_ns,2644
vertexer_1200,bench_idle_start_ns,145
vertexer_1200,bench_record_latency_cycles,491
vertexer_1200,bench_unequal_rate_interval_cycles,332
vertexer_1200,cell_area_um2,6555.47
vertexer_1200,core_area_um2,20772.3
vertexer_1200,die_area_um2,21730
vertexer_1200,excepted_endpoints,8
vertexer_1200,exceptions,3
vertexer_1200,hold_slack_ns,0.009228
vertexer_1200,max_delays_ns,0.47
vertexer_1200,period_ns,0.833
vertexer_1200,power_mw,71.088
vertexer_1200,setup_slack_ns,0.030558
vertexer_1200,synth_cells,34179
vertexer_1200,timed_endpoints,47812
vertexer_1200,wire_length_um,278420
vertexer_eco,bench_event_interval_cycles,298
vertexer_eco,bench_idle_end_ns,2987
vertexer_eco,bench_idle_start_ns,164
vertexer_eco,bench_record_latency_cycles,486
vertexer_eco,bench_unequal_rate_interval_cycles,331
vertexer_eco,cell_area_um2,5722.14
vertexer_eco,core_area_um2,18889.7
vertexer_eco,die_area_um2,19803.5
vertexer_eco,excepted_endpoints,8
vertexer_eco,exceptions,3
vertexer_eco,hold_slack_ns,0.004351
vertexer_eco,max_delays_ns,0.47
vertexer_eco,period_ns,0.941
vertexer_eco,power_mw,62.0437
vertexer_eco,setup_slack_ns,0.021208
vertexer_eco,synth_cells,28681
vertexer_eco,timed_endpoints,42427
vertexer_eco,wire_length_um,261414
vertexer_eco2,bench_event_interval_cycles,298
vertexer_eco2,bench_idle_end_ns,2987
vertexer_eco2,bench_idle_start_ns,164
vertexer_eco2,bench_record_latency_cycles,486
vertexer_eco2,bench_unequal_rate_interval_cycles,331
vertexer_eco2,cell_area_um2,5708.03
vertexer_eco2,core_area_um2,18889.7
vertexer_eco2,die_area_um2,19803.5
vertexer_eco2,excepted_endpoints,8
vertexer_eco2,exceptions,3
vertexer_eco2,hold_slack_ns,0.002469
vertexer_eco2,max_delays_ns,0.47
vertexer_eco2,period_ns,0.941
vertexer_eco2,power_mw,62.0494
vertexer_eco2,setup_slack_ns,0.02223
vertexer_eco2,synth_cells,28754
vertexer_eco2,timed_endpoints,42432
vertexer_eco2,wire_length_um,261686
