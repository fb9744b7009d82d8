# ------------------------------------------------------------------
# rlm_capture.sdc
# At-speed capture mode constraints of rlm
# ------------------------------------------------------------------

set sdc_mode capture

# Capture mode: the selected controller releases two fast pulses,
# and the APB root stays on scan_clk, which the tester holds low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_se]

source constraints/rlm_common.sdc
