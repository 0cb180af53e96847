name,figure,value
corrector,bench_latency_cycles,12
corrector,bench_latency_spread_cycles,0
corrector,bench_samples_per_cycle,8
corrector,bench_update_busy_cycles,170
corrector,cell_area_um2,3191.56
corrector,core_area_um2,6962.58
corrector,die_area_um2,8982.27
corrector,excepted_endpoints,0
corrector,exceptions,4
corrector,hold_slack_ns,0.009513
corrector,period_ns,0.8888
corrector,power_mw,26.5125
corrector,setup_slack_ns,0.040517
corrector,synth_cells,19252
corrector,timed_endpoints,12154
corrector,wire_length_um,101317
corrector_compact,bench_latency_cycles,12
corrector_compact,bench_latency_spread_cycles,0
corrector_compact,bench_samples_per_cycle,8
corrector_compact,bench_update_busy_cycles,170
corrector_compact,cell_area_um2,3228.35
corrector_compact,core_area_um2,8648.62
corrector_compact,die_area_um2,8896.72
corrector_compact,excepted_endpoints,0
corrector_compact,exceptions,4
corrector_compact,hold_slack_ns,0.010625
corrector_compact,period_ns,0.8888
corrector_compact,power_mw,26.4876
corrector_compact,setup_slack_ns,0.03801
corrector_compact,synth_cells,19252
corrector_compact,timed_endpoints,12154
corrector_compact,wire_length_um,99858.5
corrector_lp,bench_latency_cycles,12
corrector_lp,bench_latency_spread_cycles,0
corrector_lp,bench_samples_per_cycle,8
corrector_lp,bench_update_busy_cycles,205
corrector_lp,cell_area_um2,3258.4
corrector_lp,core_area_um2,8734.94
corrector_lp,die_area_um2,8984.2
corrector_lp,excepted_endpoints,0
corrector_lp,exceptions,4
corrector_lp,hold_slack_ns,0.011576
corrector_lp,period_ns,0.8
corrector_lp,power_mw,22.406
corrector_lp,setup_slack_ns,0.02553
corrector_lp,synth_cells,19635
corrector_lp,timed_endpoints,12158
corrector_lp,wire_length_um,103773
corrector_metal,bench_latency_cycles,12
corrector_metal,bench_latency_spread_cycles,0
corrector_metal,bench_samples_per_cycle,8
corrector_metal,bench_update_busy_cycles,170
corrector_metal,cell_area_um2,3228.35
corrector_metal,core_area_um2,8648.62
corrector_metal,die_area_um2,8896.72
corrector_metal,excepted_endpoints,0
corrector_metal,exceptions,4
corrector_metal,hold_slack_ns,0.011359
corrector_metal,period_ns,0.8888
corrector_metal,power_mw,26.5039
corrector_metal,setup_slack_ns,0.002045
corrector_metal,synth_cells,19259
corrector_metal,timed_endpoints,12154
corrector_metal,wire_length_um,100509
corrector_speed,bench_latency_cycles,12
corrector_speed,bench_latency_spread_cycles,0
corrector_speed,bench_samples_per_cycle,8
corrector_speed,bench_update_busy_cycles,205
corrector_speed,cell_area_um2,3269.03
corrector_speed,core_area_um2,8734.94
corrector_speed,die_area_um2,8984.2
corrector_speed,excepted_endpoints,0
corrector_speed,exceptions,4
corrector_speed,hold_slack_ns,0.011205
corrector_speed,period_ns,0.8
corrector_speed,power_mw,28.9924
corrector_speed,setup_slack_ns,0.031061
corrector_speed,synth_cells,19649
corrector_speed,timed_endpoints,12154
corrector_speed,wire_length_um,104608
greenfinch_dpc,bench_latency_cycles,12
greenfinch_dpc,bench_latency_spread_cycles,0
greenfinch_dpc,bench_samples_per_cycle,8
greenfinch_dpc,bench_update_busy_cycles,170
greenfinch_dpc,cell_area_um2,5859.08
greenfinch_dpc,core_area_um2,112876
greenfinch_dpc,die_area_um2,114345
greenfinch_dpc,excepted_endpoints,444
greenfinch_dpc,exceptions,17
greenfinch_dpc,hold_slack_ns,0.007786
greenfinch_dpc,max_delays_ns,13.3888
greenfinch_dpc,period_ns,0.8888
greenfinch_dpc,power_mw,252.477
greenfinch_dpc,setup_slack_ns,0.034784
greenfinch_dpc,synth_cells,32139
greenfinch_dpc,timed_endpoints,32666
greenfinch_dpc,wire_length_um,537850
greenfinch_dpc_compact,bench_latency_cycles,12
greenfinch_dpc_compact,bench_latency_spread_cycles,0
greenfinch_dpc_compact,bench_samples_per_cycle,8
greenfinch_dpc_compact,bench_update_busy_cycles,170
greenfinch_dpc_compact,cell_area_um2,6180.99
greenfinch_dpc_compact,core_area_um2,95530
greenfinch_dpc_compact,die_area_um2,96882.4
greenfinch_dpc_compact,excepted_endpoints,586
greenfinch_dpc_compact,exceptions,17
greenfinch_dpc_compact,hold_slack_ns,0.007198
greenfinch_dpc_compact,max_delays_ns,13.3888
greenfinch_dpc_compact,period_ns,0.8888
greenfinch_dpc_compact,power_mw,252.411
greenfinch_dpc_compact,setup_slack_ns,0.017212
greenfinch_dpc_compact,synth_cells,31698
greenfinch_dpc_compact,timed_endpoints,32790
greenfinch_dpc_compact,wire_length_um,560952
greenfinch_dpc_eco,bench_latency_cycles,12
greenfinch_dpc_eco,bench_latency_spread_cycles,0
greenfinch_dpc_eco,bench_samples_per_cycle,8
greenfinch_dpc_eco,bench_update_busy_cycles,170
greenfinch_dpc_eco,cell_area_um2,5870.68
greenfinch_dpc_eco,core_area_um2,112876
greenfinch_dpc_eco,die_area_um2,114345
greenfinch_dpc_eco,excepted_endpoints,446
greenfinch_dpc_eco,exceptions,17
greenfinch_dpc_eco,hold_slack_ns,0.006728
greenfinch_dpc_eco,max_delays_ns,13.3888
greenfinch_dpc_eco,period_ns,0.8888
greenfinch_dpc_eco,power_mw,251.521
greenfinch_dpc_eco,setup_slack_ns,0.035601
greenfinch_dpc_eco,synth_cells,32052
greenfinch_dpc_eco,timed_endpoints,32791
greenfinch_dpc_eco,wire_length_um,538036
greenfinch_dpc_lp,bench_latency_cycles,12
greenfinch_dpc_lp,bench_latency_spread_cycles,0
greenfinch_dpc_lp,bench_samples_per_cycle,8
greenfinch_dpc_lp,bench_update_busy_cycles,205
greenfinch_dpc_lp,cell_area_um2,6567.91
greenfinch_dpc_lp,core_area_um2,96295.2
greenfinch_dpc_lp,die_area_um2,97652.2
greenfinch_dpc_lp,excepted_endpoints,424
greenfinch_dpc_lp,exceptions,17
greenfinch_dpc_lp,hold_slack_ns,0.011859
greenfinch_dpc_lp,max_delays_ns,13.3
greenfinch_dpc_lp,period_ns,0.8
greenfinch_dpc_lp,power_mw,227.385
greenfinch_dpc_lp,setup_slack_ns,0.025511
greenfinch_dpc_lp,synth_cells,32723
greenfinch_dpc_lp,timed_endpoints,34736
greenfinch_dpc_lp,wire_length_um,576441
greenfinch_dpc_metal,bench_latency_cycles,12
greenfinch_dpc_metal,bench_latency_spread_cycles,0
greenfinch_dpc_metal,bench_samples_per_cycle,8
greenfinch_dpc_metal,bench_update_busy_cycles,170
greenfinch_dpc_metal,cell_area_um2,6180.99
greenfinch_dpc_metal,core_area_um2,95530
greenfinch_dpc_metal,die_area_um2,96882.4
greenfinch_dpc_metal,excepted_endpoints,586
greenfinch_dpc_metal,exceptions,17
greenfinch_dpc_metal,hold_slack_ns,0.007198
greenfinch_dpc_metal,max_delays_ns,13.3888
greenfinch_dpc_metal,period_ns,0.8888
greenfinch_dpc_metal,power_mw,252.542
greenfinch_dpc_metal,setup_slack_ns,0.017212
greenfinch_dpc_metal,synth_cells,31698
greenfinch_dpc_metal,timed_endpoints,32790
greenfinch_dpc_metal,wire_length_um,560952
greenfinch_dpc_r22,bench_latency_cycles,12
greenfinch_dpc_r22,bench_latency_spread_cycles,0
greenfinch_dpc_r22,bench_samples_per_cycle,8
greenfinch_dpc_r22,bench_update_busy_cycles,170
greenfinch_dpc_r22,cell_area_um2,6256.82
greenfinch_dpc_r22,core_area_um2,95530
greenfinch_dpc_r22,die_area_um2,96882.4
greenfinch_dpc_r22,excepted_endpoints,586
greenfinch_dpc_r22,exceptions,17
greenfinch_dpc_r22,hold_slack_ns,0.004387
greenfinch_dpc_r22,max_delays_ns,13.3888
greenfinch_dpc_r22,period_ns,0.8888
greenfinch_dpc_r22,power_mw,252.929
greenfinch_dpc_r22,setup_slack_ns,0.017729
greenfinch_dpc_r22,synth_cells,31970
greenfinch_dpc_r22,timed_endpoints,32854
greenfinch_dpc_r22,wire_length_um,571142
greenfinch_dpc_r32,bench_latency_cycles,12
greenfinch_dpc_r32,bench_latency_spread_cycles,0
greenfinch_dpc_r32,bench_samples_per_cycle,8
greenfinch_dpc_r32,bench_update_busy_cycles,205
greenfinch_dpc_r32,cell_area_um2,6439.61
greenfinch_dpc_r32,core_area_um2,96295.2
greenfinch_dpc_r32,die_area_um2,97652.2
greenfinch_dpc_r32,excepted_endpoints,422
greenfinch_dpc_r32,exceptions,17
greenfinch_dpc_r32,hold_slack_ns,0.009467
greenfinch_dpc_r32,max_delays_ns,13.3
greenfinch_dpc_r32,period_ns,0.8
greenfinch_dpc_r32,power_mw,227.003
greenfinch_dpc_r32,setup_slack_ns,0.018843
greenfinch_dpc_r32,synth_cells,32772
greenfinch_dpc_r32,timed_endpoints,34800
greenfinch_dpc_r32,wire_length_um,571482
greenfinch_dpc_speed,bench_latency_cycles,12
greenfinch_dpc_speed,bench_latency_spread_cycles,0
greenfinch_dpc_speed,bench_samples_per_cycle,8
greenfinch_dpc_speed,bench_update_busy_cycles,205
greenfinch_dpc_speed,cell_area_um2,6565.33
greenfinch_dpc_speed,core_area_um2,96295.2
greenfinch_dpc_speed,die_area_um2,97652.2
greenfinch_dpc_speed,excepted_endpoints,424
greenfinch_dpc_speed,exceptions,17
greenfinch_dpc_speed,hold_slack_ns,0.012176
greenfinch_dpc_speed,max_delays_ns,13.3
greenfinch_dpc_speed,period_ns,0.8
greenfinch_dpc_speed,power_mw,279.841
greenfinch_dpc_speed,setup_slack_ns,0.026614
greenfinch_dpc_speed,synth_cells,33146
greenfinch_dpc_speed,timed_endpoints,34736
greenfinch_dpc_speed,wire_length_um,572475
