name,figure,value
slc,bench_hit_latency_cycles,9
slc,bench_idle_end_ns,40755
slc,bench_idle_start_ns,11195
slc,bench_peak_lines_per_cycle,1
slc,bench_port_lines_per_cycle,0.5
slc,bench_queue_depth,12
slc,cell_area_um2,1.40867e+06
slc,core_area_um2,6.09352e+06
slc,die_area_um2,6.15187e+06
slc,excepted_endpoints,7428
slc,exceptions,10
slc,hold_slack_ns,0.087979
slc,max_delays_ns,50
slc,period_ns,10
slc,port_throughput_margin,0
slc,power_mw,301.193
slc,setup_slack_ns,0.327356
slc,synth_cells,61071
slc,timed_endpoints,152147
slc,wire_length_um,7.49127e+06
slc_eco,bench_hit_latency_cycles,9
slc_eco,bench_idle_end_ns,40755
slc_eco,bench_idle_start_ns,11195
slc_eco,bench_peak_lines_per_cycle,1
slc_eco,bench_port_lines_per_cycle,0.5
slc_eco,bench_queue_depth,12
slc_eco,cell_area_um2,1.40867e+06
slc_eco,core_area_um2,6.09352e+06
slc_eco,die_area_um2,6.15187e+06
slc_eco,eco_cells_changed,0
slc_eco,excepted_endpoints,7428
slc_eco,exceptions,10
slc_eco,hold_slack_ns,0.087979
slc_eco,max_delays_ns,50
slc_eco,period_ns,10
slc_eco,port_throughput_margin,0
slc_eco,power_mw,301.218
slc_eco,setup_slack_ns,0.328448
slc_eco,synth_cells,60887
slc_eco,timed_endpoints,152149
slc_eco,wire_length_um,7.49919e+06
slc_fast,bench_hit_latency_cycles,9
slc_fast,bench_idle_end_ns,40755
slc_fast,bench_idle_start_ns,11195
slc_fast,bench_peak_lines_per_cycle,1
slc_fast,bench_port_lines_per_cycle,0.5
slc_fast,bench_queue_depth,12
slc_fast,cell_area_um2,1.42761e+06
slc_fast,core_area_um2,6.09352e+06
slc_fast,die_area_um2,6.15187e+06
slc_fast,excepted_endpoints,7738
slc_fast,exceptions,10
slc_fast,hold_slack_ns,0.067418
slc_fast,max_delays_ns,49.5
slc_fast,period_ns,9.5
slc_fast,port_throughput_margin,0
slc_fast,setup_slack_ns,-0.054276
slc_fast,synth_cells,63187
slc_fast,timed_endpoints,152415
slc_fast,wire_length_um,7.34758e+06
