name,figure,value
vmem_slice,bench_cycles,3337
vmem_slice,bench_elements_per_cycle,8
vmem_slice,bench_load_latency_max,11
vmem_slice,bench_window_end_ns,2304.1
vmem_slice,bench_window_start_ns,171.4
vmem_slice,cell_area_um2,4902.71
vmem_slice,core_area_um2,15443.4
vmem_slice,die_area_um2,15714
vmem_slice,excepted_endpoints,0
vmem_slice,exceptions,2
vmem_slice,hold_slack_ns,0.003213
vmem_slice,period_ns,0.714
vmem_slice,power_mw,70.9795
vmem_slice,setup_slack_ns,0.000614
vmem_slice,synth_cells,21839
vmem_slice,timed_endpoints,30356
vmem_slice,wire_length_um,278188
