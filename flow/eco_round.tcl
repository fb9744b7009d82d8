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
set tag after_[expr {$round - 1}]
set before [cell_states]
set saved_guides [save_guides]
if {$round == 2} {
    source flow/eco_clock.tcl
    set tag [pad_early_groups $tag $before saved_guides]
}
repair_round $round $tag $before $saved_guides
puts "eco_timing: round $round, [llength [slew_violations]] pins over their slew limit"
