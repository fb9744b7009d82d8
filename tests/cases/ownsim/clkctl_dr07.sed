# ------------------------------------------------------------------
# clkctl_dr07.sed
# Capture gate test pin on scan_se, applied to rlm_clkctl.sv
# ------------------------------------------------------------------
# The gate then passes the fast clock in shift, so a drop of scan_se
# while the fast clock is high gives a third capture pulse (DR-07).

s/\.test_enable (1'b0)/.test_enable (scan_se)/
