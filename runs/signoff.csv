name,figure,value
slc,bench_hit_latency_cycles,9
slc,bench_idle_end_ns,40755
slc,bench_idle_start_ns,11195
slc,bench_peak_lines_per_cycle,1
slc,bench_port_lines_per_cycle,0.5
slc,bench_queue_depth,12
slc,cell_area_um2,1.39556e+06
slc,core_area_um2,6.09352e+06
slc,die_area_um2,6.15187e+06
slc,excepted_endpoints,7408
slc,exceptions,10
slc,hold_slack_ns,0.064653
slc,max_delays_ns,50
slc,period_ns,10
slc,port_throughput_margin,0
slc,power_mw,304.517
slc,setup_slack_ns,0.171552
slc,synth_cells,60922
slc,timed_endpoints,151221
slc,wire_length_um,7.52511e+06
slc_eco,bench_hit_latency_cycles,9
slc_eco,bench_idle_end_ns,40755
slc_eco,bench_idle_start_ns,11195
slc_eco,bench_peak_lines_per_cycle,1
slc_eco,bench_port_lines_per_cycle,0.5
slc_eco,bench_queue_depth,12
slc_eco,cell_area_um2,1.39556e+06
slc_eco,core_area_um2,6.09352e+06
slc_eco,die_area_um2,6.15187e+06
slc_eco,eco_cells_changed,0
slc_eco,excepted_endpoints,7408
slc_eco,exceptions,10
slc_eco,hold_slack_ns,0.062583
slc_eco,max_delays_ns,50
slc_eco,period_ns,10
slc_eco,port_throughput_margin,0
slc_eco,power_mw,304.549
slc_eco,setup_slack_ns,0.171146
slc_eco,synth_cells,61036
slc_eco,timed_endpoints,151223
slc_eco,wire_length_um,7.53964e+06
