# ------------------------------------------------------------------
# placed.tcl
# Design repair and detailed placement of rlm
# ------------------------------------------------------------------

source flow/common.tcl
open_stage stitch
set_routing
set_repair_rules

# The margins leave room for routed wires, which run longer than the
# placement estimate at the SRAM pin edges.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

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
