name,figure,value
xtc_quad,bench_cycles,17365
xtc_quad,bench_edges_per_cycle,16
xtc_quad,bench_latency_cycles,9
xtc_quad,bench_workload_end_ns,216881
xtc_quad,bench_workload_start_ns,211881
xtc_quad,cell_area_um2,145658
xtc_quad,core_area_um2,279493
xtc_quad,die_area_um2,293637
xtc_quad,excepted_endpoints,0
xtc_quad,exceptions,3
xtc_quad,hold_slack_ns,0.093211
xtc_quad,period_ns,12.5
xtc_quad,power_mw,5.89316
xtc_quad,setup_slack_ns,0.70813
xtc_quad,synth_cells,10266
xtc_quad,timed_endpoints,17100
xtc_quad,wire_length_um,657620
xtc_quad_eco1,bench_cycles,17365
xtc_quad_eco1,bench_edges_per_cycle,16
xtc_quad_eco1,bench_latency_cycles,9
xtc_quad_eco1,bench_workload_end_ns,216881
xtc_quad_eco1,bench_workload_start_ns,211881
xtc_quad_eco1,cell_area_um2,145959
xtc_quad_eco1,core_area_um2,279493
xtc_quad_eco1,die_area_um2,293637
xtc_quad_eco1,excepted_endpoints,0
xtc_quad_eco1,exceptions,3
xtc_quad_eco1,hold_slack_ns,0.093132
xtc_quad_eco1,period_ns,12.5
xtc_quad_eco1,power_mw,5.89931
xtc_quad_eco1,setup_slack_ns,0.708365
xtc_quad_eco1,synth_cells,10346
xtc_quad_eco1,timed_endpoints,17100
xtc_quad_eco1,wire_length_um,660060
xtc_quad_eco2,bench_cycles,17365
xtc_quad_eco2,bench_edges_per_cycle,16
xtc_quad_eco2,bench_latency_cycles,9
xtc_quad_eco2,bench_workload_end_ns,216881
xtc_quad_eco2,bench_workload_start_ns,211881
xtc_quad_eco2,cell_area_um2,147328
xtc_quad_eco2,core_area_um2,280394
xtc_quad_eco2,die_area_um2,294142
xtc_quad_eco2,excepted_endpoints,0
xtc_quad_eco2,exceptions,3
xtc_quad_eco2,hold_slack_ns,0.134693
xtc_quad_eco2,period_ns,12.5
xtc_quad_eco2,power_mw,5.68996
xtc_quad_eco2,setup_slack_ns,0.416827
xtc_quad_eco2,synth_cells,19048
xtc_quad_eco2,timed_endpoints,17124
xtc_quad_eco2,wire_length_um,674110
xtc_quad_r2,bench_cycles,17365
xtc_quad_r2,bench_edges_per_cycle,16
xtc_quad_r2,bench_latency_cycles,9
xtc_quad_r2,bench_workload_end_ns,216881
xtc_quad_r2,bench_workload_start_ns,211881
xtc_quad_r2,cell_area_um2,147316
xtc_quad_r2,core_area_um2,280394
xtc_quad_r2,die_area_um2,294142
xtc_quad_r2,excepted_endpoints,0
xtc_quad_r2,exceptions,3
xtc_quad_r2,hold_slack_ns,0.115398
xtc_quad_r2,period_ns,12.5
xtc_quad_r2,power_mw,5.77828
xtc_quad_r2,setup_slack_ns,0.734447
xtc_quad_r2,synth_cells,10346
xtc_quad_r2,timed_endpoints,17100
xtc_quad_r2,wire_length_um,636908
xtc_quad_r21,bench_cycles,17365
xtc_quad_r21,bench_edges_per_cycle,16
xtc_quad_r21,bench_latency_cycles,9
xtc_quad_r21,bench_workload_end_ns,216881
xtc_quad_r21,bench_workload_start_ns,211881
xtc_quad_r21,cell_area_um2,147328
xtc_quad_r21,core_area_um2,280394
xtc_quad_r21,die_area_um2,294142
xtc_quad_r21,excepted_endpoints,0
xtc_quad_r21,exceptions,3
xtc_quad_r21,hold_slack_ns,0.136003
xtc_quad_r21,period_ns,12.5
xtc_quad_r21,power_mw,5.674
xtc_quad_r21,setup_slack_ns,0.41847
xtc_quad_r21,synth_cells,10346
xtc_quad_r21,timed_endpoints,17124
xtc_quad_r21,wire_length_um,661874
xtc_quad_r3,bench_cycles,21599
xtc_quad_r3,bench_edges_per_cycle,16
xtc_quad_r3,bench_latency_cycles,9
xtc_quad_r3,bench_workload_end_ns,215845
xtc_quad_r3,bench_workload_start_ns,211845
xtc_quad_r3,cell_area_um2,152200
xtc_quad_r3,core_area_um2,288477
xtc_quad_r3,die_area_um2,297085
xtc_quad_r3,excepted_endpoints,0
xtc_quad_r3,exceptions,3
xtc_quad_r3,hold_slack_ns,0.132823
xtc_quad_r3,period_ns,10
xtc_quad_r3,power_mw,7.36222
xtc_quad_r3,setup_slack_ns,0.297658
xtc_quad_r3,synth_cells,11091
xtc_quad_r3,timed_endpoints,17309
xtc_quad_r3,wire_length_um,685811
xtc_top,bench_cycles,17365
xtc_top,bench_edges_per_cycle,16
xtc_top,bench_latency_cycles,9
xtc_top,bench_workload_end_ns,216881
xtc_top,bench_workload_start_ns,211881
xtc_top,cell_area_um2,239781
xtc_top,core_area_um2,4.38491e+06
xtc_top,die_area_um2,4.43105e+06
xtc_top,excepted_endpoints,130
xtc_top,exceptions,7
xtc_top,hold_slack_ns,0.048585
xtc_top,max_delays_ns,12.5
xtc_top,period_ns,12.5
xtc_top,power_mw,91.7827
xtc_top,setup_slack_ns,0.220647
xtc_top,synth_cells,16374
xtc_top,timed_endpoints,16675
xtc_top,wire_length_um,3.22646e+06
xtc_top_eco1,bench_cycles,17365
xtc_top_eco1,bench_edges_per_cycle,16
xtc_top_eco1,bench_latency_cycles,9
xtc_top_eco1,bench_workload_end_ns,216881
xtc_top_eco1,bench_workload_start_ns,211881
xtc_top_eco1,cell_area_um2,239781
xtc_top_eco1,core_area_um2,4.38491e+06
xtc_top_eco1,die_area_um2,4.43105e+06
xtc_top_eco1,excepted_endpoints,130
xtc_top_eco1,exceptions,7
xtc_top_eco1,hold_slack_ns,0.048585
xtc_top_eco1,max_delays_ns,12.5
xtc_top_eco1,period_ns,12.5
xtc_top_eco1,power_mw,91.8067
xtc_top_eco1,setup_slack_ns,0.220647
xtc_top_eco1,synth_cells,16374
xtc_top_eco1,timed_endpoints,16675
xtc_top_eco1,wire_length_um,3.22646e+06
xtc_top_eco2,bench_cycles,17365
xtc_top_eco2,bench_edges_per_cycle,16
xtc_top_eco2,bench_latency_cycles,9
xtc_top_eco2,bench_workload_end_ns,216881
xtc_top_eco2,bench_workload_start_ns,211881
xtc_top_eco2,cell_area_um2,251339
xtc_top_eco2,core_area_um2,3.94098e+06
xtc_top_eco2,die_area_um2,3.9847e+06
xtc_top_eco2,excepted_endpoints,130
xtc_top_eco2,exceptions,7
xtc_top_eco2,hold_slack_ns,0.064239
xtc_top_eco2,max_delays_ns,12.5
xtc_top_eco2,period_ns,12.5
xtc_top_eco2,power_mw,91.0827
xtc_top_eco2,setup_slack_ns,0.008454
xtc_top_eco2,synth_cells,16132
xtc_top_eco2,timed_endpoints,16723
xtc_top_eco2,wire_length_um,3.55531e+06
xtc_top_r2,bench_cycles,17365
xtc_top_r2,bench_edges_per_cycle,16
xtc_top_r2,bench_latency_cycles,9
xtc_top_r2,bench_workload_end_ns,216881
xtc_top_r2,bench_workload_start_ns,211881
xtc_top_r2,cell_area_um2,245447
xtc_top_r2,core_area_um2,3.94098e+06
xtc_top_r2,die_area_um2,3.9847e+06
xtc_top_r2,excepted_endpoints,130
xtc_top_r2,exceptions,7
xtc_top_r2,hold_slack_ns,0.090376
xtc_top_r2,max_delays_ns,12.5
xtc_top_r2,period_ns,12.5
xtc_top_r2,power_mw,91.4685
xtc_top_r2,setup_slack_ns,-0.095056
xtc_top_r2,synth_cells,15975
xtc_top_r2,timed_endpoints,16675
xtc_top_r2,wire_length_um,3.51634e+06
xtc_top_r21,bench_cycles,17365
xtc_top_r21,bench_edges_per_cycle,16
xtc_top_r21,bench_latency_cycles,9
xtc_top_r21,bench_workload_end_ns,216881
xtc_top_r21,bench_workload_start_ns,211881
xtc_top_r21,cell_area_um2,251339
xtc_top_r21,core_area_um2,3.94098e+06
xtc_top_r21,die_area_um2,3.9847e+06
xtc_top_r21,excepted_endpoints,130
xtc_top_r21,exceptions,7
xtc_top_r21,hold_slack_ns,0.064239
xtc_top_r21,max_delays_ns,12.5
xtc_top_r21,period_ns,12.5
xtc_top_r21,power_mw,91.0188
xtc_top_r21,setup_slack_ns,0.008454
xtc_top_r21,synth_cells,16132
xtc_top_r21,timed_endpoints,16723
xtc_top_r21,wire_length_um,3.55531e+06
xtc_top_r3,bench_cycles,21599
xtc_top_r3,bench_edges_per_cycle,16
xtc_top_r3,bench_latency_cycles,9
xtc_top_r3,bench_workload_end_ns,215845
xtc_top_r3,bench_workload_start_ns,211845
xtc_top_r3,cell_area_um2,242070
xtc_top_r3,core_area_um2,3.94098e+06
xtc_top_r3,die_area_um2,3.9847e+06
xtc_top_r3,excepted_endpoints,162
xtc_top_r3,exceptions,8
xtc_top_r3,hold_slack_ns,-0.051122
xtc_top_r3,max_delays_ns,22.5
xtc_top_r3,period_ns,10
xtc_top_r3,power_mw,107.086
xtc_top_r3,setup_slack_ns,0.280694
xtc_top_r3,synth_cells,16213
xtc_top_r3,timed_endpoints,17180
xtc_top_r3,wire_length_um,3.06566e+06
xtc_top_r31,bench_cycles,21599
xtc_top_r31,bench_edges_per_cycle,16
xtc_top_r31,bench_latency_cycles,9
xtc_top_r31,bench_workload_end_ns,215845
xtc_top_r31,bench_workload_start_ns,211845
xtc_top_r31,cell_area_um2,242483
xtc_top_r31,core_area_um2,3.94098e+06
xtc_top_r31,die_area_um2,3.9847e+06
xtc_top_r31,excepted_endpoints,162
xtc_top_r31,exceptions,8
xtc_top_r31,hold_slack_ns,0.009293
xtc_top_r31,max_delays_ns,22.5
xtc_top_r31,period_ns,10
xtc_top_r31,power_mw,107.519
xtc_top_r31,setup_slack_ns,0.215708
xtc_top_r31,synth_cells,16213
xtc_top_r31,timed_endpoints,17180
xtc_top_r31,wire_length_um,3.07261e+06
xtc_top_r32,bench_cycles,21599
xtc_top_r32,bench_edges_per_cycle,16
xtc_top_r32,bench_latency_cycles,9
xtc_top_r32,bench_workload_end_ns,215845
xtc_top_r32,bench_workload_start_ns,211845
xtc_top_r32,cell_area_um2,242130
xtc_top_r32,core_area_um2,3.94098e+06
xtc_top_r32,die_area_um2,3.9847e+06
xtc_top_r32,excepted_endpoints,162
xtc_top_r32,exceptions,8
xtc_top_r32,hold_slack_ns,0.110594
xtc_top_r32,max_delays_ns,22.5
xtc_top_r32,period_ns,10
xtc_top_r32,power_mw,107.087
xtc_top_r32,setup_slack_ns,0.280694
xtc_top_r32,synth_cells,16213
xtc_top_r32,timed_endpoints,17180
xtc_top_r32,wire_length_um,3.0657e+06
