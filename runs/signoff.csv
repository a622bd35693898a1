name,figure,value
lecce_pru,bench_event_cycles,88
lecce_pru,bench_idle_end_ns,80895.8
lecce_pru,bench_idle_start_ns,60895.8
lecce_pru,bench_workload_end_ns,426421
lecce_pru,bench_workload_start_ns,384179
lecce_pru,cell_area_um2,655975
lecce_pru,core_area_um2,3.95298e+06
lecce_pru,die_area_um2,4.01555e+06
lecce_pru,excepted_endpoints,436
lecce_pru,exceptions,16
lecce_pru,hold_slack_ns,-0.021373
lecce_pru,max_delays_ns,25.333
lecce_pru,period_ns,13.333
lecce_pru,power_mw,143.139
lecce_pru,setup_slack_ns,-12.2872
lecce_pru,synth_cells,41542
lecce_pru,timed_endpoints,45358
lecce_pru,wire_length_um,3.79507e+06
