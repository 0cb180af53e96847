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
