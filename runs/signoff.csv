name,figure,value
rlm,bench_elem_stall_cycles,0
rlm,bench_interp_cycles,4608
rlm,cell_area_um2,1.4809e+06
rlm,core_area_um2,3.13596e+06
rlm,die_area_um2,3.21326e+06
rlm,excepted_endpoints,10506
rlm,exceptions,34
rlm,hold_slack_ns,-0.094766
rlm,max_delays_ns,89.971
rlm,period_ns,8.695
rlm,power_mw,96.6321
rlm,setup_slack_ns,-0.080377
rlm,synth_cells,83747
rlm,timed_endpoints,66928
rlm,wire_length_um,4.1999e+06
