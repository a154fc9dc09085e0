name,figure,value
vmem,bench_cycles,3337
vmem,bench_elements_per_cycle,8
vmem,bench_load_latency_max,11
vmem,bench_window_end_ns,2304.1
vmem,bench_window_start_ns,171.4
vmem,cell_area_um2,8603.76
vmem,core_area_um2,163607
vmem,die_area_um2,164021
vmem,excepted_endpoints,2760
vmem,exceptions,14
vmem,hold_slack_ns,0.005863
vmem,max_delays_ns,3.035
vmem,period_ns,0.714
vmem,power_mw,619.597
vmem,setup_slack_ns,0.010377
vmem,synth_cells,35164
vmem,timed_endpoints,52706
vmem,wire_length_um,1.63693e+06
vmem_late,bench_cycles,3337
vmem_late,bench_elements_per_cycle,8
vmem_late,bench_load_latency_max,11
vmem_late,bench_window_end_ns,2304.1
vmem_late,bench_window_start_ns,171.4
vmem_late,cell_area_um2,8605.66
vmem_late,core_area_um2,163607
vmem_late,die_area_um2,164021
vmem_late,excepted_endpoints,2760
vmem_late,exceptions,14
vmem_late,hold_slack_ns,0.005564
vmem_late,max_delays_ns,3.035
vmem_late,period_ns,0.714
vmem_late,power_mw,619.682
vmem_late,setup_slack_ns,0.000557
vmem_late,synth_cells,35164
vmem_late,timed_endpoints,52706
vmem_late,wire_length_um,1.65221e+06
vmem_slice,bench_cycles,3337
vmem_slice,bench_elements_per_cycle,8
vmem_slice,bench_load_latency_max,11
vmem_slice,bench_window_end_ns,2304.1
vmem_slice,bench_window_start_ns,171.4
vmem_slice,cell_area_um2,4882.46
vmem_slice,core_area_um2,15443.4
vmem_slice,die_area_um2,15714
vmem_slice,excepted_endpoints,0
vmem_slice,exceptions,1
vmem_slice,hold_slack_ns,0.00558
vmem_slice,period_ns,0.714
vmem_slice,power_mw,70.7508
vmem_slice,setup_slack_ns,0.003712
vmem_slice,synth_cells,22150
vmem_slice,timed_endpoints,37447
vmem_slice,wire_length_um,276627
