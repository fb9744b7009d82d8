name,figure,value
rlm,bench_elem_stall_cycles,0
rlm,bench_interp_cycles,4608
rlm,cell_area_um2,1.3764e+06
rlm,core_area_um2,3.01718e+06
rlm,die_area_um2,3.093e+06
rlm,excepted_endpoints,9352
rlm,exceptions,34
rlm,hold_slack_ns,0.029561
rlm,max_delays_ns,89.971
rlm,period_ns,8.695
rlm,power_mw,29.1857
rlm,setup_slack_ns,0.533958
rlm,synth_cells,68738
rlm,timed_endpoints,66560
rlm,wire_length_um,3.86603e+06
