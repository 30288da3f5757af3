name,figure,value
hawkbit_tac,bench_correction_latency,14
hawkbit_tac,bench_retry_cycles,8484
hawkbit_tac,cell_area_um2,10073.3
hawkbit_tac,core_area_um2,27556.6
hawkbit_tac,die_area_um2,29039.1
hawkbit_tac,excepted_endpoints,2058
hawkbit_tac,exceptions,8
hawkbit_tac,hold_slack_ns,0.004071
hawkbit_tac,max_delays_ns,10.909
hawkbit_tac,period_ns,0.909
hawkbit_tac,power_mw,57.418
hawkbit_tac,setup_slack_ns,0.019537
hawkbit_tac,synth_cells,101912
hawkbit_tac,timed_endpoints,37544
hawkbit_tac,wire_length_um,357962
