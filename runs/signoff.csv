name,figure,value
rlm,bench_elem_stall_cycles,0
rlm,bench_interp_cycles,4608
rlm,cell_area_um2,1.50681e+06
rlm,core_area_um2,3.13596e+06
rlm,die_area_um2,3.21326e+06
rlm,excepted_endpoints,10416
rlm,exceptions,34
rlm,hold_slack_ns,0.023318
rlm,max_delays_ns,89.971
rlm,period_ns,8.695
rlm,power_mw,100.702
rlm,setup_slack_ns,0.410092
rlm,synth_cells,83779
rlm,timed_endpoints,66883
rlm,wire_length_um,4.22377e+06
