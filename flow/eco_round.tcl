# ------------------------------------------------------------------
# eco_round.tcl
# One later repair round of the timing ECO
# ------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl
source flow/eco_common.tcl
source flow/eco_repair.tcl
source flow/firm_cells.tcl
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
set ::returned_nets {}
if {$round == 2} {
    source flow/eco_clock.tcl
    set tag [pad_early_groups $tag $before saved_guides]
}
# Nets whose pad was given back keep no changed cell of their own, so
# they are named to be routed again.
repair_round $round $tag $before $saved_guides $::returned_nets
puts "eco_timing: round $round, [llength [slew_violations]] pins over their slew limit"
