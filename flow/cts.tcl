# ------------------------------------------------------------------
# cts.tcl
# Clock trees and post-tree timing repair of rlm
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count 8
open_stage placed
set_routing

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# One tree per root mux. The Liberty fanout limit of 8 binds the tree
# too, so leaf clusters hold at most 8 sinks. Buffers 100 um apart
# gave the dsp_clk tree 17 levels and 3.9 ns of insertion, 200 um
# gave 11 levels and 3.2 ns. The non-default rule is left off, since
# repair_timing on a tree that carries it can stop with ODB-0445.
set clock_roots {clk_dsp_root clk_rx_root clk_apb_root}
clock_tree_synthesis -clk_nets $clock_roots \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -apply_ndr none \
    -repair_clock_nets

# Port budgets count from the mean arrival at the registers, which
# exists only once the tree is built: read the constraints again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc report_trees {title} {
    puts "cts: $title"
    report_clock_latency -include_internal_latency
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
report_trees "after the tree"

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0.03

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_trees "after repair"

save_stage cts
