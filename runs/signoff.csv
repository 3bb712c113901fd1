name,figure,value
kimberlite,bench_flag_to_verdict_cycles,7
kimberlite,bench_fragments_per_kcycle,1000
kimberlite,bench_idle_end_ns,415746
kimberlite,bench_idle_start_ns,175746
kimberlite,bench_load_end_ns,656754
kimberlite,bench_load_start_ns,52434
kimberlite,cell_area_um2,908081
kimberlite,core_area_um2,5.87559e+06
kimberlite,die_area_um2,5.97859e+06
kimberlite,excepted_endpoints,22
kimberlite,exceptions,8
kimberlite,hold_slack_ns,0.055582
kimberlite,max_delays_ns,6
kimberlite,period_ns,12
kimberlite,power_mw,115.958
kimberlite,setup_slack_ns,0.301909
kimberlite,synth_cells,46858
kimberlite,timed_endpoints,68913
kimberlite,wire_length_um,4.81573e+06
kimberlite_eco,bench_flag_to_verdict_cycles,7
kimberlite_eco,bench_fragments_per_kcycle,1000
kimberlite_eco,bench_idle_end_ns,415746
kimberlite_eco,bench_idle_start_ns,175746
kimberlite_eco,bench_load_end_ns,656754
kimberlite_eco,bench_load_start_ns,52434
kimberlite_eco,cell_area_um2,908440
kimberlite_eco,core_area_um2,5.87559e+06
kimberlite_eco,die_area_um2,5.97859e+06
kimberlite_eco,excepted_endpoints,22
kimberlite_eco,exceptions,8
kimberlite_eco,hold_slack_ns,0.055905
kimberlite_eco,max_delays_ns,6
kimberlite_eco,moved_cells_pct,0
kimberlite_eco,period_ns,12
kimberlite_eco,power_mw,115.959
kimberlite_eco,setup_slack_ns,0.242607
kimberlite_eco,synth_cells,46866
kimberlite_eco,timed_endpoints,68917
kimberlite_eco,wire_length_um,4.82265e+06
