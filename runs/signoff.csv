name,figure,value
hawkbit_tac,bench_correction_latency,14
hawkbit_tac,bench_retry_cycles,8484
hawkbit_tac,cell_area_um2,10326.2
hawkbit_tac,core_area_um2,27556.6
hawkbit_tac,die_area_um2,29039.1
hawkbit_tac,excepted_endpoints,2422
hawkbit_tac,exceptions,8
hawkbit_tac,hold_slack_ns,0.00776
hawkbit_tac,max_delays_ns,10.909
hawkbit_tac,period_ns,0.909
hawkbit_tac,power_mw,58.2893
hawkbit_tac,setup_slack_ns,0.030785
hawkbit_tac,synth_cells,102198
hawkbit_tac,timed_endpoints,39572
hawkbit_tac,wire_length_um,366852
hawkbit_tac_eco,bench_correction_latency,14
hawkbit_tac_eco,bench_retry_cycles,8484
hawkbit_tac_eco,cell_area_um2,10093.5
hawkbit_tac_eco,core_area_um2,27556.6
hawkbit_tac_eco,die_area_um2,29039.1
hawkbit_tac_eco,excepted_endpoints,2088
hawkbit_tac_eco,exceptions,8
hawkbit_tac_eco,hold_slack_ns,0.00331
hawkbit_tac_eco,max_delays_ns,10.909
hawkbit_tac_eco,period_ns,0.909
hawkbit_tac_eco,power_mw,57.417
hawkbit_tac_eco,setup_slack_ns,0.020093
hawkbit_tac_eco,synth_cells,102125
hawkbit_tac_eco,timed_endpoints,37605
hawkbit_tac_eco,wire_length_um,359658
