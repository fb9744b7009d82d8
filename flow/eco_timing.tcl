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
# One nominal model: the slow corner's capacitance is scaled up by 12 %
# and the fast corner's down by 12 %, as for the hand-off SPEF. Each
# adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 nominal

proc extract_corners {tag} {
    global flow_out
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -corner 0
    foreach corner {slow fast} factor {1.12 0.88} {
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef $flow_out/reports/${tag}_$corner.spef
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

# ---------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------
# The global router routes the ECO's nets incrementally only once it
# holds the routes of this session: started cold, it left every new net
# without guides (run 7, and a trial on run 6).
set_global_routing_adjustments
global_route -congestion_iterations 50 \
    -congestion_report_file $flow_out/reports/congestion_eco.rpt

extract_corners before
report_slacks "extracted, before repair"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

# ---------------------------------------------------------------
# Shift balance on extracted wires
# ---------------------------------------------------------------
# The pads on the muxes' scan_clk inputs were sized with placement
# estimates, and routing made the rx tree 0.1 ns faster than the dsp
# tree (run 6: 0.638 ns across the trees). The pads are swapped for
# other buffers and delay cells until the middles of the three trees'
# windows meet within 20 ps. Every change ahead of a mux moves its
# whole tree alike, so the mux input alone is timed for each trial.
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

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_se]
set middles [dict create]
foreach mux_name $root_muxes {
    lassign [arrival_window [tree_sinks $mux_name]] low high
    dict set middles $mux_name [expr {($low + $high) / 2}]
    puts [format "eco_timing: shift %-26s %.3f to %.3f, scan_clk input %.3f" \
              $mux_name $low $high [arrival $mux_name/A1]]
}
set target [tcl::mathfunc::max {*}[dict values $middles]]
foreach mux_name $root_muxes {
    set need [expr {$target - [dict get $middles $mux_name]}]
    set pads [mux_pads $mux_name]
    for {set swap 0} {$swap < 6 && $need > 0.02 && [llength $pads]} {incr swap} {
        set start [arrival $mux_name/A1]
        set best {}
        set best_error [expr {abs($need)}]
        foreach pad $pads {
            set master [[$pad getMaster] getName]
            foreach trial $pad_masters {
                if {$trial eq $master} continue
                replace_cell [$pad getName] $trial
                set error [expr {abs($need - ([arrival $mux_name/A1] - $start))}]
                if {$error < $best_error - 0.005} {
                    set best [list $pad $trial]
                    set best_error $error
                }
                replace_cell [$pad getName] $master
            }
        }
        if {![llength $best]} break
        lassign $best pad trial
        replace_cell [$pad getName] $trial
        set need [expr {$need - ([arrival $mux_name/A1] - $start)}]
        puts [format "eco_timing: %s %s to %s, %.3f ns left to add" \
                  $mux_name [$pad getName] $trial $need]
    }
}
foreach mux_name $root_muxes {
    lassign [arrival_window [tree_sinks $mux_name]] low high
    puts [format "eco_timing: shift %-26s %.3f to %.3f after the pads" $mux_name $low $high]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_se]

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# The resizer works on the extracted wires, with the global router
# left off: started first, it made the resizer read its unfinished
# routes (RSZ-0074, run 7).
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

# ---------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------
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
puts "eco_timing: $changed cells added or changed, [dict size $nets] nets to route again"
if {[dict size $nets]} {
    reroute_nets [dict keys $nets] eco_timing_drc
}
antenna_rounds eco_timing

# ---------------------------------------------------------------
# Filler and checks
# ---------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

set unrouted [unrouted_nets]
if {[llength $unrouted]} {
    error "eco_timing: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}

save_stage eco_timing

# The saved database keeps the router's patches, which extraction drops.
extract_corners after
set unannotated {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getRSegCount] == 0} {
        lappend unannotated [$net getName]
    }
}
if {[llength $unannotated]} {
    file delete $flow_out/eco_timing.odb
    error "eco_timing: [llength $unannotated] loaded nets have no parasitics: [lrange $unannotated 0 9]"
}
report_slacks "extracted, after repair"
