# ------------------------------------------------------------------
# eco_timing.tcl
# Timing repair of the routed rlm on extracted wires
# ------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl
source flow/eco_common.tcl
set_thread_count 8
open_stage eco
set ::clock_tree_built 1
read_constraints
set_repair_rules
set_routing
file mkdir $flow_out/reports
set block [ord::get_db_block]

set root_muxes {u_clkctl_dsp/u_mux/u_cell u_clkctl_rx/u_mux/u_cell u_clkmux_apb/u_cell}

# ---------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------
# In a session of its own, since extraction alters the wires that the
# detailed router reads afterwards
proc extract_corners {database tag} {
    global flow_out
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $flow_out/reports/$tag
    exec openroad -no_init -threads 8 -exit flow/extract.tcl > $flow_out/logs/extract_$tag.log 2>@1
    load_parasitics $tag
}

# Placement estimates first, so that the resizer has a model for the
# nets that it makes or changes. With only the SPEF read, such a net
# fell back to wire-load models (EST-0027), zero wire here: run 9's ECO
# added a buf_1 that drove 195 fF once routed, and its second round then
# found no setup violation at -0.14 ns (trial on run 9). Edits between
# the loading and the resizer (the pad swaps, removed fillers) left the
# estimator inconsistent (EST-0104, trial on run 10), so each repair
# round loads the parasitics again once the fillers are gone.
proc load_parasitics {tag} {
    global flow_out
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_out/reports/${tag}_$corner.spef
    }
}

proc report_slacks {title} {
    puts "eco_timing: $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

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

proc mux_pads {mux_name} {
    set pads {}
    set net [[find_iterm $mux_name/A1] getNet]
    while {1} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![string match clkpad_* [$driver getName]]} break
        lappend pads $driver
        set net [[$driver findITerm A] getNet]
    }
    return $pads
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
                if {$trial_span < $best_span} {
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
# The resizer works on the extracted wires, outside the global router's
# incremental mode: inside it, the resizer read the router's unfinished
# routes (RSZ-0074, run 7). A net that a round creates has no wires yet
# and is only estimated (EST-0027), so a second round repairs again on
# the extraction of the first round's routed result. In run 9 a single
# round left -0.138 ns behind a fanout buffer that drove 195 fF once
# routed, and one SRAM enable pin at 0.623 ns of slew.
proc repair_round {round tag before saved_guides} {
    global flow_out
    set block [ord::get_db_block]
    remove_fillers
    load_parasitics $tag

    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -hold -hold_margin 0.02
    repair_timing -setup -setup_margin 0.02

    # Only new and changed cells are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Nets of every added, resized or moved cell
    set nets {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    puts "eco_timing: round $round, $changed cells added or changed, [dict size $nets] nets to route again"
    if {[dict size $nets]} {
        reroute_nets [dict keys $nets] eco_timing_drc_$round $saved_guides
    }
    antenna_rounds eco_timing

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement
    global_connect

    set unrouted [unrouted_nets]
    if {[llength $unrouted]} {
        error "eco_timing: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
    }
    save_stage eco_timing

    # Every loaded net of the saved layout must come out of extraction
    # with parasitics (extract.tcl stops otherwise), and none with some
    # of its pins left off them, as an open wire leaves it.
    if {[catch {extract_corners $flow_out/eco_timing.odb after_$round} message]} {
        file delete $flow_out/eco_timing.odb
        error "eco_timing: $message"
    }
    with_output_to_variable annotation {
        report_parasitic_annotation
    }
    puts $annotation
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        file delete $flow_out/eco_timing.odb
        error "eco_timing: no count of partly annotated drivers"
    }
    if {$partial > 0} {
        file delete $flow_out/eco_timing.odb
        error "eco_timing: $partial drivers partly annotated"
    }
    report_slacks "extracted, after round $round"
    return $changed
}

repair_round 1 before $before $saved_guides

# The second round starts from the guides that match the wires as the
# first round left them.
repair_round 2 after_1 [cell_states] [save_guides]
