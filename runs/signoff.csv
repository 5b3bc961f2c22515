name,figure,value
xtc_quad,bench_cycles,17365
xtc_quad,bench_edges_per_cycle,16
xtc_quad,bench_latency_cycles,9
xtc_quad,bench_workload_end_ns,216881
xtc_quad,bench_workload_start_ns,211881
xtc_quad,cell_area_um2,147907
xtc_quad,core_area_um2,290258
xtc_quad,die_area_um2,304372
xtc_quad,excepted_endpoints,0
xtc_quad,exceptions,3
xtc_quad,hold_slack_ns,0.13542
xtc_quad,period_ns,12.5
xtc_quad,power_mw,6.07084
xtc_quad,setup_slack_ns,0.799512
xtc_quad,synth_cells,10266
xtc_quad,timed_endpoints,17100
xtc_quad,wire_length_um,666877
