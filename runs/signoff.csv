name,figure,value
platypus_pal-func,bench_cycles,10822
platypus_pal-func,bench_lanes,2
platypus_pal-func,bench_shift_end_ns,2023
platypus_pal-func,bench_shift_start_ns,18
platypus_pal-func,bench_unit_cycles,520
platypus_pal-func,bench_workload_end_ns,9302
platypus_pal-func,bench_workload_start_ns,2372
platypus_pal-func,cell_area_um2,20417.9
platypus_pal-func,core_area_um2,39666.5
platypus_pal-func,die_area_um2,72055.7
platypus_pal-func,excepted_endpoints,726
platypus_pal-func,exceptions,14
platypus_pal-func,hold_slack_ns,0.012506
platypus_pal-func,max_delays_ns,5.952
platypus_pal-func,period_ns,0.952
platypus_pal-func,power_mw,108.123
platypus_pal-func,setup_slack_ns,0.014604
platypus_pal-func,synth_cells,102277
platypus_pal-func,timed_endpoints,113140
platypus_pal-func,unit_cycles_times_lanes,1040
platypus_pal-func,wire_length_um,1.11376e+06
platypus_pal-shift,bench_cycles,10822
platypus_pal-shift,bench_lanes,2
platypus_pal-shift,bench_shift_end_ns,2023
platypus_pal-shift,bench_shift_start_ns,18
platypus_pal-shift,bench_unit_cycles,520
platypus_pal-shift,bench_workload_end_ns,9302
platypus_pal-shift,bench_workload_start_ns,2372
platypus_pal-shift,cell_area_um2,20417.9
platypus_pal-shift,core_area_um2,39666.5
platypus_pal-shift,die_area_um2,72055.7
platypus_pal-shift,excepted_endpoints,726
platypus_pal-shift,exceptions,14
platypus_pal-shift,hold_slack_ns,0.012506
platypus_pal-shift,max_delays_ns,5.952
platypus_pal-shift,period_ns,0.952
platypus_pal-shift,power_mw,39.2442
platypus_pal-shift,setup_slack_ns,0.014604
platypus_pal-shift,synth_cells,102277
platypus_pal-shift,timed_endpoints,113140
platypus_pal-shift,unit_cycles_times_lanes,1040
platypus_pal-shift,wire_length_um,1.11376e+06
platypus_pal_1.2-func,bench_cycles,10822
platypus_pal_1.2-func,bench_lanes,2
platypus_pal_1.2-func,bench_shift_end_ns,2023
platypus_pal_1.2-func,bench_shift_start_ns,18
platypus_pal_1.2-func,bench_unit_cycles,520
platypus_pal_1.2-func,bench_workload_end_ns,9302
platypus_pal_1.2-func,bench_workload_start_ns,2372
platypus_pal_1.2-func,cell_area_um2,20664.8
platypus_pal_1.2-func,core_area_um2,39666.5
platypus_pal_1.2-func,die_area_um2,72055.7
platypus_pal_1.2-func,excepted_endpoints,732
platypus_pal_1.2-func,exceptions,14
platypus_pal_1.2-func,hold_slack_ns,0.011813
platypus_pal_1.2-func,max_delays_ns,5.952
platypus_pal_1.2-func,period_ns,0.952
platypus_pal_1.2-func,power_mw,108.144
platypus_pal_1.2-func,setup_slack_ns,0.016652
platypus_pal_1.2-func,synth_cells,102134
platypus_pal_1.2-func,timed_endpoints,113148
platypus_pal_1.2-func,unit_cycles_times_lanes,1040
platypus_pal_1.2-func,wire_length_um,1.11423e+06
platypus_pal_1.2-shift,bench_cycles,10822
platypus_pal_1.2-shift,bench_lanes,2
platypus_pal_1.2-shift,bench_shift_end_ns,2023
platypus_pal_1.2-shift,bench_shift_start_ns,18
platypus_pal_1.2-shift,bench_unit_cycles,520
platypus_pal_1.2-shift,bench_workload_end_ns,9302
platypus_pal_1.2-shift,bench_workload_start_ns,2372
platypus_pal_1.2-shift,cell_area_um2,20664.8
platypus_pal_1.2-shift,core_area_um2,39666.5
platypus_pal_1.2-shift,die_area_um2,72055.7
platypus_pal_1.2-shift,excepted_endpoints,732
platypus_pal_1.2-shift,exceptions,14
platypus_pal_1.2-shift,hold_slack_ns,0.011813
platypus_pal_1.2-shift,max_delays_ns,5.952
platypus_pal_1.2-shift,period_ns,0.952
platypus_pal_1.2-shift,power_mw,39.2533
platypus_pal_1.2-shift,setup_slack_ns,0.016652
platypus_pal_1.2-shift,synth_cells,102134
platypus_pal_1.2-shift,timed_endpoints,113148
platypus_pal_1.2-shift,unit_cycles_times_lanes,1040
platypus_pal_1.2-shift,wire_length_um,1.11423e+06
platypus_pal_1.3-func,bench_cycles,10822
platypus_pal_1.3-func,bench_lanes,2
platypus_pal_1.3-func,bench_shift_end_ns,2023
platypus_pal_1.3-func,bench_shift_start_ns,18
platypus_pal_1.3-func,bench_unit_cycles,520
platypus_pal_1.3-func,bench_workload_end_ns,9302
platypus_pal_1.3-func,bench_workload_start_ns,2372
platypus_pal_1.3-func,cell_area_um2,20669.4
platypus_pal_1.3-func,core_area_um2,39666.5
platypus_pal_1.3-func,die_area_um2,72055.7
platypus_pal_1.3-func,excepted_endpoints,732
platypus_pal_1.3-func,exceptions,14
platypus_pal_1.3-func,hold_slack_ns,0.009369
platypus_pal_1.3-func,max_delays_ns,5.952
platypus_pal_1.3-func,period_ns,0.952
platypus_pal_1.3-func,power_mw,108.171
platypus_pal_1.3-func,setup_slack_ns,0.016969
platypus_pal_1.3-func,synth_cells,102134
platypus_pal_1.3-func,timed_endpoints,113148
platypus_pal_1.3-func,unit_cycles_times_lanes,1040
platypus_pal_1.3-func,wire_length_um,1.11432e+06
platypus_pal_1.3-shift,bench_cycles,10822
platypus_pal_1.3-shift,bench_lanes,2
platypus_pal_1.3-shift,bench_shift_end_ns,2023
platypus_pal_1.3-shift,bench_shift_start_ns,18
platypus_pal_1.3-shift,bench_unit_cycles,520
platypus_pal_1.3-shift,bench_workload_end_ns,9302
platypus_pal_1.3-shift,bench_workload_start_ns,2372
platypus_pal_1.3-shift,cell_area_um2,20669.4
platypus_pal_1.3-shift,core_area_um2,39666.5
platypus_pal_1.3-shift,die_area_um2,72055.7
platypus_pal_1.3-shift,excepted_endpoints,732
platypus_pal_1.3-shift,exceptions,14
platypus_pal_1.3-shift,hold_slack_ns,0.009369
platypus_pal_1.3-shift,max_delays_ns,5.952
platypus_pal_1.3-shift,period_ns,0.952
platypus_pal_1.3-shift,power_mw,39.2531
platypus_pal_1.3-shift,setup_slack_ns,0.016969
platypus_pal_1.3-shift,synth_cells,102134
platypus_pal_1.3-shift,timed_endpoints,113148
platypus_pal_1.3-shift,unit_cycles_times_lanes,1040
platypus_pal_1.3-shift,wire_length_um,1.11432e+06
platypus_pal_1.4-func,bench_cycles,10822
platypus_pal_1.4-func,bench_lanes,2
platypus_pal_1.4-func,bench_shift_end_ns,2023
platypus_pal_1.4-func,bench_shift_start_ns,18
platypus_pal_1.4-func,bench_unit_cycles,520
platypus_pal_1.4-func,bench_workload_end_ns,9302
platypus_pal_1.4-func,bench_workload_start_ns,2372
platypus_pal_1.4-func,cell_area_um2,20669.5
platypus_pal_1.4-func,core_area_um2,39666.5
platypus_pal_1.4-func,die_area_um2,72055.7
platypus_pal_1.4-func,excepted_endpoints,732
platypus_pal_1.4-func,exceptions,14
platypus_pal_1.4-func,hold_slack_ns,0.011812
platypus_pal_1.4-func,max_delays_ns,5.952
platypus_pal_1.4-func,period_ns,0.952
platypus_pal_1.4-func,power_mw,108.171
platypus_pal_1.4-func,setup_slack_ns,0.016969
platypus_pal_1.4-func,synth_cells,102134
platypus_pal_1.4-func,timed_endpoints,113148
platypus_pal_1.4-func,unit_cycles_times_lanes,1040
platypus_pal_1.4-func,wire_length_um,1.11432e+06
platypus_pal_1.4-shift,bench_cycles,10822
platypus_pal_1.4-shift,bench_lanes,2
platypus_pal_1.4-shift,bench_shift_end_ns,2023
platypus_pal_1.4-shift,bench_shift_start_ns,18
platypus_pal_1.4-shift,bench_unit_cycles,520
platypus_pal_1.4-shift,bench_workload_end_ns,9302
platypus_pal_1.4-shift,bench_workload_start_ns,2372
platypus_pal_1.4-shift,cell_area_um2,20669.5
platypus_pal_1.4-shift,core_area_um2,39666.5
platypus_pal_1.4-shift,die_area_um2,72055.7
platypus_pal_1.4-shift,excepted_endpoints,732
platypus_pal_1.4-shift,exceptions,14
platypus_pal_1.4-shift,hold_slack_ns,0.011812
platypus_pal_1.4-shift,max_delays_ns,5.952
platypus_pal_1.4-shift,period_ns,0.952
platypus_pal_1.4-shift,power_mw,39.2532
platypus_pal_1.4-shift,setup_slack_ns,0.016969
platypus_pal_1.4-shift,synth_cells,102134
platypus_pal_1.4-shift,timed_endpoints,113148
platypus_pal_1.4-shift,unit_cycles_times_lanes,1040
platypus_pal_1.4-shift,wire_length_um,1.11432e+06
platypus_pal_eco-func,bench_cycles,10822
platypus_pal_eco-func,bench_lanes,2
platypus_pal_eco-func,bench_shift_end_ns,2023
platypus_pal_eco-func,bench_shift_start_ns,18
platypus_pal_eco-func,bench_unit_cycles,520
platypus_pal_eco-func,bench_workload_end_ns,9302
platypus_pal_eco-func,bench_workload_start_ns,2372
platypus_pal_eco-func,cell_area_um2,20418.9
platypus_pal_eco-func,core_area_um2,39666.5
platypus_pal_eco-func,die_area_um2,72055.7
platypus_pal_eco-func,excepted_endpoints,732
platypus_pal_eco-func,exceptions,14
platypus_pal_eco-func,hold_slack_ns,0.012499
platypus_pal_eco-func,max_delays_ns,5.952
platypus_pal_eco-func,period_ns,0.952
platypus_pal_eco-func,power_mw,108.127
platypus_pal_eco-func,setup_slack_ns,0.016747
platypus_pal_eco-func,synth_cells,102134
platypus_pal_eco-func,timed_endpoints,113148
platypus_pal_eco-func,unit_cycles_times_lanes,1040
platypus_pal_eco-func,wire_length_um,1.11383e+06
platypus_pal_eco-shift,bench_cycles,10822
platypus_pal_eco-shift,bench_lanes,2
platypus_pal_eco-shift,bench_shift_end_ns,2023
platypus_pal_eco-shift,bench_shift_start_ns,18
platypus_pal_eco-shift,bench_unit_cycles,520
platypus_pal_eco-shift,bench_workload_end_ns,9302
platypus_pal_eco-shift,bench_workload_start_ns,2372
platypus_pal_eco-shift,cell_area_um2,20418.9
platypus_pal_eco-shift,core_area_um2,39666.5
platypus_pal_eco-shift,die_area_um2,72055.7
platypus_pal_eco-shift,excepted_endpoints,732
platypus_pal_eco-shift,exceptions,14
platypus_pal_eco-shift,hold_slack_ns,0.012499
platypus_pal_eco-shift,max_delays_ns,5.952
platypus_pal_eco-shift,period_ns,0.952
platypus_pal_eco-shift,power_mw,39.2459
platypus_pal_eco-shift,setup_slack_ns,0.016747
platypus_pal_eco-shift,synth_cells,102134
platypus_pal_eco-shift,timed_endpoints,113148
platypus_pal_eco-shift,unit_cycles_times_lanes,1040
platypus_pal_eco-shift,wire_length_um,1.11383e+06
