name,figure,value
rlm,bench_elem_stall_cycles,0
rlm,bench_interp_cycles,4608
rlm,cell_area_um2,1.36893e+06
rlm,core_area_um2,3.03199e+06
rlm,die_area_um2,3.108e+06
rlm,excepted_endpoints,9866
rlm,exceptions,34
rlm,hold_slack_ns,0.020034
rlm,max_delays_ns,89.971
rlm,period_ns,8.695
rlm,power_mw,29.1953
rlm,setup_slack_ns,0.508426
rlm,synth_cells,69322
rlm,timed_endpoints,66638
rlm,wire_length_um,3.87326e+06
