# ------------------------------------------------------------------
# eco_timing.tcl
# Timing repair of the routed rlm on extracted wires
# ------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl
source flow/eco_common.tcl
source flow/eco_repair.tcl
source flow/firm_cells.tcl
source flow/eco_clock.tcl
set_thread_count 12
open_stage eco
set ::clock_tree_built 1
read_constraints
set_repair_rules
set_routing
file mkdir $flow_out/reports
set block [ord::get_db_block]

set root_muxes {u_clkctl_dsp/u_mux/u_cell u_clkctl_rx/u_mux/u_cell u_clkmux_apb/u_cell}

# ---------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------
# A full global route, so that the router can route the ECO's nets
# incrementally later (see reroute_nets). The guides that the wires
# were routed in are kept aside first.
set saved_guides [save_guides]
set_global_routing_adjustments
global_route -congestion_iterations 50 \
    -congestion_report_file $flow_out/reports/congestion_eco.rpt

extract_corners $flow_out/eco.odb before
report_slacks "extracted, before repair"

set before [cell_states]
remove_fillers

# ---------------------------------------------------------------
# Clock sinks on extracted wires (flow/eco_clock.tcl)
# ---------------------------------------------------------------
# Below the muxes the trees are the same in every mode; shift mode
# times them from the one scan_clk.
set extracted_nets [net_names]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_se]
report_domain_windows $root_muxes extracted
set clock_changed [copy_for_far_sinks $root_muxes $::eco_sink_slew 8]
# The tree stage put each synchronizer's stages on one clock net, and
# the copies keep them together; a pair found apart here is joined, and
# its nets are routed again.
lassign [join_sync_clocks 8] joined left sync_changed
set clock_changed [lsort -unique [concat $clock_changed $sync_changed]]
if {[llength $clock_changed]} {
    load_parasitics_without before clock $clock_changed
    report_domain_windows $root_muxes "with copies, estimated"
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_se]

# ---------------------------------------------------------------
# Shift balance on extracted wires
# ---------------------------------------------------------------
# The pads on the muxes' scan_clk inputs were sized with placement
# estimates, and routed wires move the trees against each other (run 6:
# 0.638 ns across the trees). Pads are swapped for other buffers and
# delay cells, one at a time, while a swap narrows the span from the
# earliest to the latest register of the three trees by 5 ps or more.
# Every change ahead of a mux moves its whole tree alike, so the mux
# input alone is timed for each trial.
set pad_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
                 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc shift_latest {windows offsets} {
    set high -1e9
    dict for {mux_name window} $windows {
        set high [expr {max($high, [lindex $window 1] + [dict get $offsets $mux_name])}]
    }
    return $high
}

proc shift_span {windows offsets} {
    set low 1e9
    set high -1e9
    dict for {mux_name window} $windows {
        set offset [dict get $offsets $mux_name]
        set low [expr {min($low, [lindex $window 0] + $offset)}]
        set high [expr {max($high, [lindex $window 1] + $offset)}]
    }
    return [expr {$high - $low}]
}

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_se]
set windows [dict create]
set offsets [dict create]
foreach mux_name $root_muxes {
    lassign [arrival_window [tree_sinks $mux_name]] low high
    dict set windows $mux_name [list $low $high]
    dict set offsets $mux_name 0.0
    puts [format "eco_timing: shift %-26s %.3f to %.3f, scan_clk input %.3f" \
              $mux_name $low $high [arrival $mux_name/A1]]
}
set span [shift_span $windows $offsets]
puts [format "eco_timing: shift span across the trees %.3f ns" $span]

# The latest tree gives back pads ahead of its mux (give_back_pads,
# flow/eco_clock.tcl), and the windows are timed again.
set returned_nets [give_back_pads $root_muxes]
if {[llength $returned_nets]} {
    foreach mux_name $root_muxes {
        lassign [arrival_window [tree_sinks $mux_name]] low high
        dict set windows $mux_name [list $low $high]
    }
    set clock_changed [lsort -unique [concat $clock_changed $returned_nets]]
    set span [shift_span $windows $offsets]
    puts [format "eco_timing: shift span across the trees %.3f ns after the pads given back" $span]
}

# A tree that is early by more than a swap can make up gets new pads
# first, as far as its latest register stays ahead of the latest of all
# trees, so that no insertion delay grows. The dsp tree had no pad to
# swap after routing, and the span ended at 0.591 ns against 0.6
# (run 12).
foreach pad [$block getInsts] {
    if {[regexp {^clkpad_(\d+)$} [$pad getName] -> index]} {
        set ::pad_index [expr {max($::pad_index, $index)}]
    }
}
set middles [dict create]
set latest -1e9
dict for {mux_name window} $windows {
    dict set middles $mux_name [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
    set latest [expr {max($latest, [lindex $window 1])}]
}
set target [tcl::mathfunc::max {*}[dict values $middles]]
foreach mux_name $root_muxes {
    set room [expr {$latest - [lindex [dict get $windows $mux_name] 1]}]
    set want [expr {$target - [dict get $middles $mux_name]}]
    set count [expr {int(floor(min($want, $room) / $::pad_delay))}]
    if {$count < 1} continue
    # Pads go in one at a time, each timed, and one that takes the tree's
    # latest register past the latest of all trees is taken out again,
    # since a pad's delay on routed wires is not the estimate.
    set start [arrival $mux_name/A1]
    set placed 0
    for {set k 0} {$k < $count} {incr k} {
        insert_pads [list [find_iterm $mux_name/A1]] 1 $::pad_cell
        if {[arrival $mux_name/A1] - $start > $room + 0.001} {
            remove_pad_ahead [find_iterm $mux_name/A1]
            break
        }
        incr placed
    }
    dict set offsets $mux_name [expr {[arrival $mux_name/A1] - $start}]
    puts [format "eco_timing: %d of %d pads ahead of %s, %.3f ns later, room %.3f ns" \
              $placed $count $mux_name [dict get $offsets $mux_name] $room]
}
set span [shift_span $windows $offsets]
puts [format "eco_timing: shift span across the trees %.3f ns with the new pads" $span]

for {set swap 0} {$swap < 8} {incr swap} {
    set best {}
    set best_span [expr {$span - 0.005}]
    foreach mux_name $root_muxes {
        set start [arrival $mux_name/A1]
        foreach pad [mux_pads $mux_name] {
            set master [[$pad getMaster] getName]
            foreach trial $pad_masters {
                if {$trial eq $master} continue
                replace_cell [$pad getName] $trial
                set trial_offsets $offsets
                dict set trial_offsets $mux_name \
                    [expr {[dict get $offsets $mux_name] + [arrival $mux_name/A1] - $start}]
                set trial_span [shift_span $windows $trial_offsets]
                if {$trial_span < $best_span && [shift_latest $windows $trial_offsets] <= $latest + 0.001} {
                    set best [list $mux_name $pad $trial $trial_offsets]
                    set best_span $trial_span
                }
                replace_cell [$pad getName] $master
            }
        }
    }
    if {![llength $best]} break
    lassign $best mux_name pad trial offsets
    replace_cell [$pad getName] $trial
    set span $best_span
    puts [format "eco_timing: %s %s to %s, span %.3f ns" $mux_name [$pad getName] $trial $span]
}
foreach mux_name $root_muxes {
    lassign [arrival_window [tree_sinks $mux_name]] low high
    puts [format "eco_timing: shift %-26s %.3f to %.3f after the pads" $mux_name $low $high]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_se]

# ---------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------
# The nets that the clock edits and the shift balance changed fall back
# to placement estimates for the first round. They also get new global
# routes under new names: the global router had routed them before the
# edits, and in its incremental mode it kept their old pins, so that a
# copy's input pin on the far side of an SRAM got no guide and the
# detailed router left 54 shorts with the SRAMs' Metal4 supply pins
# (trial on run 18's database).
set edited_nets [concat $clock_changed [old_nets_of_new_cells $before $extracted_nets]]
load_parasitics_without before clock_edits $edited_nets
foreach name $edited_nets {
    dict unset saved_guides $name
}
repair_round 1 clock_edits $before $saved_guides $clock_changed
puts "eco_timing: round 1, [llength [slew_violations]] pins over their slew limit"

# Each later round runs in a session of its own on the saved database.
# In the session of round 1, the global router of round 2 stopped with a
# segmentation fault in the pin access (run 14), and the same round ran
# clean from the saved database. Rounds go on while a pin stays over its
# slew limit or a slack is negative on the extraction, four at most: the
# second round, whose pads move the clocks, left -0.01 ns of hold with no
# pin over its slew limit (trial 19e on run 18's database).
# A last round that leaves a miss stops the stage, so that make signoff
# does not go on to a layout that the ECO could not repair.
set last_round 4
for {set round 2} {$round <= $last_round} {incr round} {
    set ::env(ECO_ROUND) $round
    set log $flow_out/logs/eco_timing_round_$round.log
    if {[catch {exec openroad -no_init -threads 12 -exit flow/eco_round.tcl > $log 2>@1}]} {
        error "eco_timing: round $round failed, see $log"
    }
    lassign [round_figures $log $round] over setup hold
    puts "eco_timing: round $round, $over pins over their slew limit, worst setup $setup ns, worst hold $hold ns"
    set verdict [round_verdict $round $last_round $over $setup $hold]
    if {$verdict eq "fails"} {
        error "eco_timing: the last round, $round, left $over pins over their slew limit, setup $setup ns and hold $hold ns, see $log"
    }
    if {$verdict eq "ends"} break
}
