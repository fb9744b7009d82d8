# ------------------------------------------------------------------
# rlm_func.sdc
# Functional mode constraints of rlm
# ------------------------------------------------------------------

set sdc_mode func

# Functional mode: clock controllers pass the fast clocks and the
# APB root takes apb_clk, with every scan flop on its functional path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_se]

source constraints/rlm_common.sdc
