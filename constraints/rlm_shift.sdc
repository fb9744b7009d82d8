# ------------------------------------------------------------------
# rlm_shift.sdc
# Scan shift mode constraints of rlm
# ------------------------------------------------------------------

set sdc_mode shift

# Shift mode: scan_clk reaches all three roots and every scan flop
# takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_se]

source constraints/rlm_common.sdc
