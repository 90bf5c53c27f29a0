name,figure,value
rutile_mpa,bench_dac_vectors_per_kcycle,500.1
rutile_mpa,bench_deskew_hold_margin_cycles,3
rutile_mpa,bench_update_latency_cycles,42.42
rutile_mpa,cell_area_um2,610443
rutile_mpa,core_area_um2,5.09824e+06
rutile_mpa,die_area_um2,5.22036e+06
rutile_mpa,excepted_endpoints,5132
rutile_mpa,exceptions,21
rutile_mpa,hold_slack_ns,0.06825
rutile_mpa,max_delays_ns,6
rutile_mpa,period_ns,13.02
rutile_mpa,power_mw,120.336
rutile_mpa,setup_slack_ns,0.078428
rutile_mpa,synth_cells,43190
rutile_mpa,timed_endpoints,40024
rutile_mpa,wire_length_um,3.27952e+06
rutile_mpa_deskew,bench_dac_vectors_per_kcycle,500.1
rutile_mpa_deskew,bench_deskew_hold_margin_cycles,3
rutile_mpa_deskew,bench_rotation_leakage_change_db,-1.41
rutile_mpa_deskew,bench_rotation_wanted_change_db,0.032
rutile_mpa_deskew,bench_update_latency_cycles,42.42
rutile_mpa_deskew,cell_area_um2,612076
rutile_mpa_deskew,core_area_um2,5.09824e+06
rutile_mpa_deskew,die_area_um2,5.22036e+06
rutile_mpa_deskew,excepted_endpoints,5168
rutile_mpa_deskew,exceptions,21
rutile_mpa_deskew,hold_slack_ns,0.052972
rutile_mpa_deskew,max_delays_ns,6
rutile_mpa_deskew,period_ns,13.02
rutile_mpa_deskew,power_mw,119.863
rutile_mpa_deskew,setup_slack_ns,0.126293
rutile_mpa_deskew,synth_cells,43788
rutile_mpa_deskew,timed_endpoints,40350
rutile_mpa_deskew,wire_length_um,3.23577e+06
rutile_mpa_power,bench_dac_vectors_per_kcycle,500.1
rutile_mpa_power,bench_deskew_hold_margin_cycles,3
rutile_mpa_power,bench_rotation_leakage_change_db,-1.41
rutile_mpa_power,bench_rotation_wanted_change_db,0.032
rutile_mpa_power,bench_update_latency_cycles,42.42
rutile_mpa_power,cell_area_um2,616765
rutile_mpa_power,core_area_um2,5.09824e+06
rutile_mpa_power,die_area_um2,5.22036e+06
rutile_mpa_power,excepted_endpoints,5147
rutile_mpa_power,exceptions,21
rutile_mpa_power,hold_slack_ns,0.070753
rutile_mpa_power,max_delays_ns,6
rutile_mpa_power,period_ns,13.02
rutile_mpa_power,power_mw,120.103
rutile_mpa_power,setup_slack_ns,0.116934
rutile_mpa_power,synth_cells,44098
rutile_mpa_power,timed_endpoints,40376
rutile_mpa_power,wire_length_um,3.39996e+06
rutile_mpa_rotate,bench_dac_vectors_per_kcycle,500.1
rutile_mpa_rotate,bench_deskew_hold_margin_cycles,3
rutile_mpa_rotate,bench_rotation_leakage_change_db,-1.41
rutile_mpa_rotate,bench_rotation_wanted_change_db,0.032
rutile_mpa_rotate,bench_update_latency_cycles,42.42
rutile_mpa_rotate,cell_area_um2,620152
rutile_mpa_rotate,core_area_um2,5.09824e+06
rutile_mpa_rotate,die_area_um2,5.22036e+06
rutile_mpa_rotate,excepted_endpoints,5147
rutile_mpa_rotate,exceptions,21
rutile_mpa_rotate,hold_slack_ns,0.068264
rutile_mpa_rotate,max_delays_ns,6
rutile_mpa_rotate,period_ns,13.02
rutile_mpa_rotate,power_mw,120.592
rutile_mpa_rotate,setup_slack_ns,0.078854
rutile_mpa_rotate,synth_cells,44098
rutile_mpa_rotate,timed_endpoints,40376
rutile_mpa_rotate,wire_length_um,3.3972e+06
