# ------------------------------------------------------------------
# eco_repair.tcl
# Repair rounds of the timing ECO on extracted wires
# ------------------------------------------------------------------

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

# The loop of eco_timing.tcl reads the unrounded slacks of the last line.
# At the two digits of report_worst_slack, -0.004 ns of hold was printed
# as -0.00 and passed as zero.
proc report_slacks {title} {
    puts "eco_timing: $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts "eco_timing: unrounded slack setup [worst_slack -max] ns, hold [worst_slack -min] ns"
}

# Slew count and unrounded slacks {over setup hold} from the log of a
# later round
proc round_figures {log round} {
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp "eco_timing: round $round, (\\d+) pins over their slew limit" $text -> over]} {
        error "eco_timing: round $round gave no count of slew violations, see $log"
    }
    set start [string first "eco_timing: extracted, after round $round" $text]
    if {$start < 0
        || ![regexp {eco_timing: unrounded slack setup (\S+) ns, hold (\S+) ns} [string range $text $start end] -> setup hold]
        || ![string is double -strict $setup] || ![string is double -strict $hold]
        || abs($setup) > 1e6 || abs($hold) > 1e6} {
        error "eco_timing: round $round gave no extracted slacks, see $log"
    }
    return [list $over $setup $hold]
}

proc round_ends {over setup hold} {
    return [expr {$over == 0 && $setup >= 0 && $hold >= 0}]
}

# Hold that a round must leave for the loop to end before its last
# round. Run 22's loop ended after round 2 on +0.0017 ns of hold at
# u_regs/request_wdata[15]/SCD, which the round's own pads had moved
# after its repair; another round lifts such a path to the repair's
# 0.02 ns margin.
set ::eco_hold_target 0.01

# Verdict of a round: "ends" on a round with no pin over its slew limit,
# no negative setup slack and at least the hold target (at the last
# round, any hold that is not negative), "continues" while rounds are
# left, and "fails" when the last round leaves a pin over its slew limit
# or a negative slack. Run 21's loop ended after its fourth round with
# -0.013 ns of hold and no error, and the stage saved that layout as if
# repaired.
proc round_verdict {round last over setup hold} {
    if {[round_ends $over $setup [expr {$hold - $::eco_hold_target}]]} {
        return ends
    }
    if {$round >= $last} {
        return [expr {[round_ends $over $setup $hold] ? "ends" : "fails"}]
    }
    return continues
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

# ---------------------------------------------------------------
# Slew buffers
# ---------------------------------------------------------------
# On routed nets the resizer only sizes the driver, since it buffers on
# the placement's wire model, which read up to 27 % below extraction:
# two rounds left 46 pins over the flow's 1 ns, worst 1.27 ns at
# u_interp/coef_4[10] D behind a sdfrbpq_1 of the coefficient RAM
# (run 12). Each net that the extraction shows over a slew limit gets a
# buf_8 beside its driver, or halfway to the middle of its loads where
# the driver is already a strong buffer. The net in front of the buffer
# gets a new global route, since the buffer's pin can lie outside its old
# guides: held to them, two such nets shorted to the grid on Metal4 and
# Metal5 in 41 places after 64 router passes (run 14). A dont-touch net,
# such as the one between two synchronizer stages, gets no buffer.
proc slew_violations {} {
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    # The report can leave the slack column of a violation blank (seen
    # in its fanout lines), so the slack is optional, and every line
    # marked as violated must name its pin.
    set pins {}
    set marked 0
    foreach line [split $report \n] {
        if {![string match "*(VIOLATED)*" $line]} continue
        incr marked
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(?:-[0-9.]+\s+)?\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != $marked || (!$marked && [sta::max_slew_violation_count] > 0)} {
        error "eco_timing: [llength $pins] pins read from $marked slew violation lines, [sta::max_slew_violation_count] violations counted by the timer"
    }
    return [lsort -unique $pins]
}

proc buffer_slow_nets {} {
    set block [ord::get_db_block]
    if {![info exists ::slew_buffer_index]} {
        set ::slew_buffer_index 0
        foreach inst [$block getInsts] {
            if {[regexp {^slewbuf_(\d+)$} [$inst getName] -> index]} {
                set ::slew_buffer_index [expr {max($::slew_buffer_index, $index)}]
            }
        }
    }
    set nets [dict create]
    foreach pin [slew_violations] {
        set split [string last / $pin]
        set inst_name [regsub -all {[][]} [string range $pin 0 [expr {$split - 1}]] {\\&}]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco_timing: no instance for the slew violation at $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [driver_inst $net] ne "NULL" && ![llength [$net getBTerms]] && ![$net isDoNotTouch]} {
            dict set nets [$net getName] $net
        }
    }

    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set buffered {}
    dict for {name net} $nets {
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $loads {
            lassign [iterm_location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lassign [iterm_location $driver] x y
        if {[regexp {^sg13g2_buf_(8|16)$} [[[$driver getInst] getMaster] getName]]} {
            set x [expr {($x + $sum_x / [llength $loads]) / 2}]
            set y [expr {($y + $sum_y / [llength $loads]) / 2}]
        }
        lassign [clamp_to_core $x $y] x y

        set buffer_name slewbuf_[incr ::slew_buffer_index]
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set output [odb::dbNet_create $block ${buffer_name}_net]
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        puts [format "eco_timing: %s on %s, %d loads, at (%.1f, %.1f)" $buffer_name $name [llength $loads] $x $y]
        lappend buffered $name
    }
    return $buffered
}

# ---------------------------------------------------------------
# Antenna diodes and the fanout limit
# ---------------------------------------------------------------
# The resizer counts each antenna diode as a load against Liberty's
# default_max_fanout of 8 (default_fanout_load 1), and the sign-off
# counts diodes as capacitance only. Round 2 of run 14 buffered nets of
# slew buffers with 10 to 12 loads, of which at most 4 were gates, and
# the new fanout buffers, placed on estimates, left 14 pins over the
# flow's 1 ns (worst 1.47 ns). A net whose gate loads are within the
# limit and which is over it only with its diodes is held out of
# repair_design (dont_touch); repair_design still sizes and buffers
# every other net. Nets that are dont-touch already are left out of the
# set, since it is released afterwards.
proc diode_fanout_nets {max_fanout} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set gates 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            } else {
                incr gates
            }
        }
        if {$diodes && $gates + [llength [$net getBTerms]] <= $max_fanout
            && $gates + $diodes + [llength [$net getBTerms]] > $max_fanout} {
            lappend nets $net
        }
    }
    return $nets
}

proc repair_design_without_diodes {} {
    set held [diode_fanout_nets 8]
    puts "eco_timing: [llength $held] nets over the fanout limit only with their antenna diodes, held out of repair_design"
    foreach net $held {
        $net setDoNotTouch 1
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach net $held {
        $net setDoNotTouch 0
    }
}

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
# Nets with a pin that none of their saved guides reaches. The global
# router's incremental mode keeps such a net's old pins when a pin is
# only taken off and put back, and the detailed router then leaves its
# guides for the pin: run 25's round 1 put a hold buffer on
# coef_rdata[9] 200 um off its guides, and the net shorted to the grid
# on Metal4 and Metal5 in 18 places.
proc nets_off_guides {names saved_guides} {
    set block [ord::get_db_block]
    set off {}
    foreach name $names {
        if {![dict exists $saved_guides $name]} continue
        set boxes [lmap entry [dict get $saved_guides $name] {lrange $entry 2 5}]
        foreach iterm [[$block findNet $name] getITerms] {
            set pin [$iterm getBBox]
            set reached 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$pin xMin] <= $x1 && $x0 <= [$pin xMax] && [$pin yMin] <= $y1 && $y0 <= [$pin yMax]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                lappend off $name
                break
            }
        }
    }
    return $off
}

# Signal nets named as sources by a router report's markers
proc marker_nets {report_file} {
    set block [ord::get_db_block]
    set names {}
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources]] {
            set net [$block findNet [string map {net: {}} $source]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                lappend names [$net getName]
            }
        }
    }
    close $report
    return [lsort -unique $names]
}

# Nets routed anew keep their names. reroute_nets makes each one again
# as NAME_eco, and a port's net under another name than the port is
# written to the netlist unconnected: run 25's round 3 routed the port
# nets apb_pwdata[25], [27] and [28] anew, and the final netlist left
# them unread and their hold buffers undriven.
proc restore_net_names {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set copy [$block findNet ${name}_eco]
        if {$copy ne "NULL" && [$block findNet $name] eq "NULL"} {
            $copy rename $name
        }
    }
}

proc repair_round {round tag before saved_guides {extra_nets {}}} {
    global flow_out
    set block [ord::get_db_block]
    remove_fillers
    load_parasitics $tag

    # Buffered nets fall back to placement estimates until extracted.
    set buffered [buffer_slow_nets]
    if {[llength $buffered]} {
        set names $flow_out/reports/${tag}_buffered_nets.txt
        set file [open $names w]
        puts $file [join $buffered \n]
        close $file
        foreach corner {slow fast} {
            exec python3 flow/spef_drop.py $flow_out/reports/${tag}_$corner.spef \
                $flow_out/reports/${tag}_buffered_$corner.spef $names
        }
        load_parasitics ${tag}_buffered
        foreach name $buffered {
            dict unset saved_guides $name
        }
    }

    repair_design_without_diodes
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
    set released [release_firm_overlaps]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $released {
        $inst setPlacementStatus FIRM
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
    # Nets that lost pins to an added cell keep no cell of their own that
    # changed, but their old wires still reach the pins that moved: left
    # in place, they short to the new nets (Metal4 and Metal5 in a trial
    # of the clock copies).
    foreach name $extra_nets {
        dict set nets $name 1
    }
    puts "eco_timing: round $round, $changed cells added or changed, [dict size $nets] nets to route again"
    set off_guides [nets_off_guides [dict keys $nets] $saved_guides]
    puts "eco_timing: round $round, [llength $off_guides] of them with a pin off their guides"
    foreach name $off_guides {
        dict unset saved_guides $name
    }
    set antenna_report $flow_out/reports/eco_timing_antenna_drc.rpt
    set report $flow_out/reports/eco_timing_drc_$round.rpt
    file delete $antenna_report $report $flow_out/reports/eco_timing_markers_$round.rpt
    if {[dict size $nets]} {
        reroute_nets [dict keys $nets] eco_timing_drc_$round $saved_guides
        restore_net_names $off_guides
    }
    antenna_rounds eco_timing

    # Nets named by markers get a new global route, once. A round that
    # still leaves a marker stops the stage: run 25's round 1 ended with
    # 37 and the loop went on.
    if {[file exists $antenna_report]} {
        set report $antenna_report
    }
    if {[dict size $nets] && ![file exists $report]} {
        error "eco_timing: round $round wrote no router report $report"
    }
    set marker_names {}
    if {[file exists $report]} {
        set marker_names [marker_nets $report]
    }
    if {[llength $marker_names]} {
        puts "eco_timing: round $round, [llength $marker_names] nets named by the router's markers: [lrange $marker_names 0 9]"
        foreach name $marker_names {
            dict unset saved_guides $name
        }
        reroute_nets $marker_names eco_timing_markers_$round $saved_guides
        restore_net_names $marker_names
        file delete $antenna_report
        antenna_rounds eco_timing
        set report $flow_out/reports/eco_timing_markers_$round.rpt
        if {[file exists $antenna_report]} {
            set report $antenna_report
        }
        set markers [router_markers $report]
        if {$markers} {
            error "eco_timing: round $round left $markers router violations, see $report"
        }
    }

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
    # A failed round keeps its database and the driver list for diagnosis
    if {$partial > 0} {
        with_output_to_variable listing {
            report_parasitic_annotation -report_unannotated
        }
        set file [open $flow_out/reports/eco_timing_annotation_$round.txt w]
        puts $file $listing
        close $file
        file rename -force $flow_out/eco_timing.odb $flow_out/eco_timing_failed.odb
        error "eco_timing: $partial drivers partly annotated, see $flow_out/reports/eco_timing_annotation_$round.txt"
    }
    report_slacks "extracted, after round $round"
    return $changed
}
