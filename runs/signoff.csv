name,figure,value
vmem,bench_cycles,3337
vmem,bench_elements_per_cycle,8
vmem,bench_load_latency_max,11
vmem,bench_window_end_ns,2304.1
vmem,bench_window_start_ns,171.4
vmem,cell_area_um2,8434.81
vmem,core_area_um2,163607
vmem,die_area_um2,164021
vmem,excepted_endpoints,408
vmem,exceptions,14
vmem,hold_slack_ns,0.004544
vmem,max_delays_ns,3.035
vmem,period_ns,0.714
vmem,power_mw,617.161
vmem,setup_slack_ns,-0.146999
vmem,synth_cells,35262
vmem,timed_endpoints,44642
vmem,wire_length_um,1.59833e+06
vmem_slice,bench_cycles,3337
vmem_slice,bench_elements_per_cycle,8
vmem_slice,bench_load_latency_max,11
vmem_slice,bench_window_end_ns,2304.1
vmem_slice,bench_window_start_ns,171.4
vmem_slice,cell_area_um2,4882.78
vmem_slice,core_area_um2,15443.4
vmem_slice,die_area_um2,15714
vmem_slice,excepted_endpoints,0
vmem_slice,exceptions,2
vmem_slice,hold_slack_ns,0.005734
vmem_slice,period_ns,0.714
vmem_slice,power_mw,70.8039
vmem_slice,setup_slack_ns,0.006929
vmem_slice,synth_cells,22150
vmem_slice,timed_endpoints,30356
vmem_slice,wire_length_um,278527
