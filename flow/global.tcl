# ------------------------------------------------------------------
# global.tcl
# Global placement of rlm
# ------------------------------------------------------------------

source flow/common.tcl
open_stage grid
set_routing

set place_density 0.60
global_placement -density $place_density -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage global
