# ------------------------------------------------------------------
# placed.tcl
# Design repair and detailed placement of rlm
# ------------------------------------------------------------------

source flow/common.tcl
open_stage stitch
set_routing

estimate_parasitics -placement
repair_design

# Setup only: hold waits for the clock trees, which move every
# launch and capture edge.
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose

# Supply pins of the cells that placement, stitching and repair added
global_connect

save_stage placed
write_def $flow_out/placed.def
