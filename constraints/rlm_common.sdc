# ------------------------------------------------------------------
# rlm_common.sdc
# Clocks, port budgets and crossings of rlm
# ------------------------------------------------------------------
# The mode file sets sdc_mode (func, shift or capture) and its case
# analysis before it sources this file. The flow reads it with
# sdc_mode set to flow, where test_mode and scan_se stay free.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
# Setup uncertainty is 3 % of the period, rounded up to the picosecond.
set clock_periods [dict create \
    dsp_clk   8.695 \
    rx_clk   16.276 \
    apb_clk  25.000 \
    scan_clk 40.000]
set setup_uncertainty [dict create \
    dsp_clk   0.261 \
    rx_clk    0.489 \
    apb_clk   0.750 \
    scan_clk  1.200]

dict for {clock period} $clock_periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold  0.050 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------
# An interface that is not operated in a mode (APB and elements in
# shift, scan in func and capture) is bounded there as asynchronous.
set timed_interfaces [dict get {
    func    {elem ind apb}
    shift   {scan}
    capture {elem ind}
    flow    {elem ind apb scan}
} $sdc_mode]

proc bound_asynchronous {ports bound} {
    set_max_delay -ignore_clock_latency $bound -from $ports
    set_false_path -hold -from $ports
}

# Element input, rx_clk
set elem_inputs [get_ports {elem_valid elem_data[*] elem_symbol[*] elem_subcarrier[*]}]
if {"elem" in $timed_interfaces} {
    set rx_arrival [at_mean_arrival rx_clk]
    set_input_delay  {*}$rx_arrival -max 7.3 $elem_inputs
    set_input_delay  {*}$rx_arrival -min 0.0 $elem_inputs
    set_output_delay {*}$rx_arrival -max 6.5 [get_ports elem_ready]
    set_output_delay {*}$rx_arrival -min 0.0 [get_ports elem_ready]
} else {
    # Elements are not accepted in shift: bound the ports as asynchronous.
    bound_asynchronous $elem_inputs 16.276
    set_max_delay -ignore_clock_latency 16.276 -to [get_ports elem_ready]
    set_false_path -hold -to [get_ports elem_ready]
}

# Indication output, dsp_clk
set ind_outputs [get_ports {ind_valid ind_data[*]}]
if {"ind" in $timed_interfaces} {
    set dsp_arrival [at_mean_arrival dsp_clk]
    set_input_delay  {*}$dsp_arrival -max 4.3 [get_ports ind_ready]
    set_input_delay  {*}$dsp_arrival -min 0.0 [get_ports ind_ready]
    set_output_delay {*}$dsp_arrival -max 4.8 $ind_outputs
    set_output_delay {*}$dsp_arrival -min 0.0 $ind_outputs
} else {
    # No record is taken in shift: bound the ports as asynchronous.
    bound_asynchronous [get_ports ind_ready] 8.695
    set_max_delay -ignore_clock_latency 8.695 -to $ind_outputs
    set_false_path -hold -to $ind_outputs
}

# APB3, apb_clk
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
if {"apb" in $timed_interfaces} {
    set apb_arrival [at_mean_arrival apb_clk]
    set_input_delay  {*}$apb_arrival -max 12.5 $apb_inputs
    set_input_delay  {*}$apb_arrival -min 0.0  $apb_inputs
    set_output_delay {*}$apb_arrival -max 12.5 $apb_outputs
    set_output_delay {*}$apb_arrival -min 0.0  $apb_outputs
} else {
    # The bus is idle in the test modes, where scan_clk clocks its
    # registers: bound the ports as asynchronous.
    bound_asynchronous $apb_inputs 25.0
    set_max_delay -ignore_clock_latency 25.0 -to $apb_outputs
    set_false_path -hold -to $apb_outputs
}

# Scan, scan_clk
set scan_inputs [get_ports {scan_si[*]}]
if {$sdc_mode eq "flow"} {
    lappend scan_inputs [get_ports scan_se]
}
if {"scan" in $timed_interfaces} {
    set scan_arrival [at_mean_arrival scan_clk]
    set_input_delay  {*}$scan_arrival -max 16.0 $scan_inputs
    set_input_delay  {*}$scan_arrival -min 0.0  $scan_inputs
    set_output_delay {*}$scan_arrival -max 16.0 [get_ports {scan_so[*]}]
    set_output_delay {*}$scan_arrival -min 0.0  [get_ports {scan_so[*]}]
} else {
    # Chains are not shifted in func and capture: bound the scan ports
    # as asynchronous.
    bound_asynchronous $scan_inputs 40.0
    set_max_delay -ignore_clock_latency 40.0 -to [get_ports {scan_so[*]}]
    set_false_path -hold -to [get_ports {scan_so[*]}]
}

# ---------------------------------------------------------------
# Resets, test and BIST
# ---------------------------------------------------------------
# Resets are asserted asynchronously and released through a
# synchronizer, so only a bound of one period of their domain holds.
bound_asynchronous [get_ports rst_dsp_n] 8.695
bound_asynchronous [get_ports rst_rx_n]  16.276
bound_asynchronous [get_ports rst_apb_n] 25.0

# bist_start is synchronized into dsp_clk, and test_occ_sel is static
# during a pattern: bound both by the faster controller clock.
bound_asynchronous [get_ports {bist_start test_occ_sel}] 8.695

# The test status outputs are read by the tester long after they
# settle: bound them by the dsp_clk period.
set_max_delay -ignore_clock_latency 8.695 -to [get_ports {test_occ_done bist_done bist_fail}]
set_false_path -hold -to [get_ports {test_occ_done bist_done bist_fail}]

if {$sdc_mode eq "flow"} {
    # test_mode is static in every mode; the flow leaves it free so
    # that both settings are timed, bounded by the fastest clock.
    bound_asynchronous [get_ports test_mode] 8.695

    # The root muxes pass test_mode on their select into the clock
    # trees, which is no data path (unbuffered before the tree is built,
    # it ends 37 ns late on the macros' BIST clock pins).
    set_false_path -setup -from [get_ports test_mode] \
        -through [get_pins {u_clkctl_dsp/u_mux/u_cell/X u_clkctl_rx/u_mux/u_cell/X u_clkmux_apb/u_cell/X}]
}

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
# The four clocks are asynchronous. Every path between two of them
# passes a synchronizer (first stage stage0 in rlm_sync), a Gray
# pointer of the crossing buffer or a word held stable behind one.
# Each is bounded by the shorter period of the pair so that pointer
# bits and held words arrive within one cycle, and hold is not
# checked across.
dict for {launch launch_period} $clock_periods {
    dict for {capture capture_period} $clock_periods {
        if {$launch eq $capture || ($sdc_mode eq "flow" && "scan_clk" in [list $launch $capture])} continue
        set_max_delay -ignore_clock_latency [expr {min($launch_period, $capture_period)}] \
            -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

if {$sdc_mode eq "flow"} {
    # Without case analysis every register sees its functional clock and
    # scan_clk through the root muxes, which never pass both at once.
    set_clock_groups -logically_exclusive -group scan_clk -group {dsp_clk rx_clk apb_clk}
}
