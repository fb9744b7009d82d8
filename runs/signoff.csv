name,figure,value
rlm,bench_elem_stall_cycles,0
rlm,bench_interp_cycles,4608
rlm,cell_area_um2,1.37345e+06
rlm,core_area_um2,3.01718e+06
rlm,die_area_um2,3.093e+06
rlm,excepted_endpoints,9850
rlm,exceptions,34
rlm,hold_slack_ns,0.020576
rlm,max_delays_ns,89.971
rlm,period_ns,8.695
rlm,power_mw,29.5999
rlm,setup_slack_ns,0.137643
rlm,synth_cells,68796
rlm,timed_endpoints,66872
rlm,wire_length_um,3.88243e+06
