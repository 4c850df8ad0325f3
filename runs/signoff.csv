name,figure,value
triglav_bfd-func,bench_bist_cycles,20503
triglav_bfd-func,bench_cycles,28826
triglav_bfd-func,bench_cycles_per_group,18
triglav_bfd-func,bench_mixed_cycles,6269
triglav_bfd-func,bench_ng16_cycles_per_pair,3.0314
triglav_bfd-func,bench_shift_end_ns,2005
triglav_bfd-func,bench_shift_start_ns,5
triglav_bfd-func,bench_window_end_ns,9406.66
triglav_bfd-func,bench_window_start_ns,2204.35
triglav_bfd-func,cell_area_um2,24724.6
triglav_bfd-func,core_area_um2,71963.2
triglav_bfd-func,die_area_um2,74347.5
triglav_bfd-func,excepted_endpoints,1196
triglav_bfd-func,exceptions,19
triglav_bfd-func,hold_slack_ns,-0.003267
triglav_bfd-func,max_delays_ns,1.0416
triglav_bfd-func,period_ns,1.0416
triglav_bfd-func,power_mw,78.9377
triglav_bfd-func,setup_slack_ns,-0.061129
triglav_bfd-func,synth_cells,143629
triglav_bfd-func,timed_endpoints,217646
triglav_bfd-func,wire_length_um,1.17275e+06
triglav_bfd-shift,bench_bist_cycles,20503
triglav_bfd-shift,bench_cycles,2150
triglav_bfd-shift,bench_cycles_per_group,18
triglav_bfd-shift,bench_mixed_cycles,6269
triglav_bfd-shift,bench_ng16_cycles_per_pair,3.0314
triglav_bfd-shift,bench_shift_end_ns,2005
triglav_bfd-shift,bench_shift_start_ns,5
triglav_bfd-shift,bench_window_end_ns,9406.66
triglav_bfd-shift,bench_window_start_ns,2204.35
triglav_bfd-shift,cell_area_um2,24724.6
triglav_bfd-shift,core_area_um2,71963.2
triglav_bfd-shift,die_area_um2,74347.5
triglav_bfd-shift,excepted_endpoints,1196
triglav_bfd-shift,exceptions,19
triglav_bfd-shift,hold_slack_ns,-0.003267
triglav_bfd-shift,max_delays_ns,1.0416
triglav_bfd-shift,period_ns,1.0416
triglav_bfd-shift,power_mw,40.0435
triglav_bfd-shift,setup_slack_ns,-0.061129
triglav_bfd-shift,synth_cells,143629
triglav_bfd-shift,timed_endpoints,217646
triglav_bfd-shift,wire_length_um,1.17275e+06
