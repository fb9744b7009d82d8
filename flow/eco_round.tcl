# ------------------------------------------------------------------
# eco_round.tcl
# One later repair round of the timing ECO
# ------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl
source flow/eco_common.tcl
source flow/eco_repair.tcl
set_thread_count 12
open_stage eco_timing
set ::clock_tree_built 1
read_constraints
set_repair_rules
set_routing

set round $::env(ECO_ROUND)
repair_round $round after_[expr {$round - 1}] [cell_states] [save_guides]
puts "eco_timing: round $round, [llength [slew_violations]] pins over their slew limit"
