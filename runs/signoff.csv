name,figure,value
rlm,bench_elem_stall_cycles,0
rlm,bench_interp_cycles,4608
rlm,cell_area_um2,1.33826e+06
rlm,core_area_um2,2.92978e+06
rlm,die_area_um2,3.0045e+06
rlm,excepted_endpoints,9820
rlm,exceptions,34
rlm,hold_slack_ns,0.021069
rlm,max_delays_ns,89.971
rlm,period_ns,8.695
rlm,power_mw,29.475
rlm,setup_slack_ns,0.126446
rlm,synth_cells,68796
rlm,timed_endpoints,66857
rlm,wire_length_um,3.86278e+06
