name,figure,value
lecce_pru,bench_event_cycles,88
lecce_pru,bench_idle_end_ns,80895.8
lecce_pru,bench_idle_start_ns,60895.8
lecce_pru,bench_workload_end_ns,443035
lecce_pru,bench_workload_start_ns,400793
lecce_pru,cell_area_um2,638708
lecce_pru,core_area_um2,3.37061e+06
lecce_pru,die_area_um2,3.42964e+06
lecce_pru,excepted_endpoints,440
lecce_pru,exceptions,16
lecce_pru,hold_slack_ns,0.032464
lecce_pru,max_delays_ns,25.333
lecce_pru,period_ns,13.333
lecce_pru,power_mw,122.987
lecce_pru,setup_slack_ns,-1.72781
lecce_pru,synth_cells,41384
lecce_pru,timed_endpoints,43994
lecce_pru,wire_length_um,3.23448e+06
