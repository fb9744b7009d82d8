# Cases of the enable duty script

Inputs of `scripts/enable_duty/`, for `make enable-duty-bad`. `pass` holds the banks,
the counts and both bench logs of a real `make enable-duty` run on commit c669d89, cut
to the banks of u_interp.gen_queue[0].u_queue and the ports of u_xbuf_ram's macro. Each
other report case holds only the files that differ from `pass`, and `remove` lists
the `pass` files that it lacks.

| Case | Content | Script must |
|---|---|---|
| pass | the cut real run | pass |
| missing_net | counts without enable net duty_e269 (bank b275, queue entry 1) | fail: net absent from the counts |
| bench_fail | netlist run log ending in BENCH FAIL | fail: the netlist run failed |
| figure_differs | netlist run with interp_cycles 4616 against the RTL's 4608 | fail: FIGURE lines differ |
| zero_cycles | clk_rx_root counted 0 cycles | fail: zero cycles |
| no_counts | no counts file | fail: cannot read the counts |
| no_rtl | a source root whose rtl/rlm.f names a missing file (run.sh) | fail: RTL file missing |
