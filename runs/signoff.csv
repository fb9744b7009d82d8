name,figure,value
rlm,bench_elem_stall_cycles,0
rlm,bench_interp_cycles,4608
rlm,cell_area_um2,1.49912e+06
rlm,core_area_um2,3.1209e+06
rlm,die_area_um2,3.198e+06
rlm,excepted_endpoints,10248
rlm,exceptions,34
rlm,hold_slack_ns,0.02171
rlm,max_delays_ns,89.971
rlm,period_ns,8.695
rlm,power_mw,97.6334
rlm,setup_slack_ns,0.359467
rlm,synth_cells,83707
rlm,timed_endpoints,66369
rlm,wire_length_um,4.1806e+06
