# ------------------------------------------------------------------
# rlm_flow.sdc
# Constraints of every mode at once, for the flow
# ------------------------------------------------------------------
# test_mode and scan_se stay free, so that both the functional and
# the shift paths are placed, sized and repaired for hold.

set sdc_mode flow
source constraints/rlm_common.sdc
