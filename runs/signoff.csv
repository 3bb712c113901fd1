name,figure,value
kimberlite,bench_flag_to_verdict_cycles,7
kimberlite,bench_fragments_per_kcycle,1000
kimberlite,bench_idle_end_ns,415746
kimberlite,bench_idle_start_ns,175746
kimberlite,bench_load_end_ns,656754
kimberlite,bench_load_start_ns,52434
kimberlite,cell_area_um2,851206
kimberlite,core_area_um2,5.87661e+06
kimberlite,die_area_um2,5.97962e+06
kimberlite,excepted_endpoints,44
kimberlite,exceptions,8
kimberlite,hold_slack_ns,0.060104
kimberlite,max_delays_ns,6
kimberlite,period_ns,12
kimberlite,power_mw,100.844
kimberlite,setup_slack_ns,-0.33031
kimberlite,synth_cells,46897
kimberlite,timed_endpoints,61894
kimberlite,wire_length_um,4.51858e+06
