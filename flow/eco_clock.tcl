# ------------------------------------------------------------------
# eco_clock.tcl
# Clock tree edits of the timing ECO on extracted wires
# ------------------------------------------------------------------
# The tree stage balances the trees on placement estimates. Routed and
# extracted, branches with long wires came out late and branches with
# short wires early: in run 18 the dsp sinks spread 0.437 ns at the
# tree stage and 0.639 ns routed, against the limit of 0.6 ns, and the
# 776 um wire from clkbuf_leaf_1 to the gate u_gate_sp_wdata gave
# 0.372 ns of slew at the gate at the slow corner. Leaf nets of gated
# banks whose registers stand beside two SRAMs 400 um apart gave 9
# register clock pins over the 150 ps typical limit. The ECO mends both
# on extractions of the routed layout:
#   - before its first round, a tree buffer whose far sinks see too much
#     slew gets a copy of itself, on the same input net, beside those
#     sinks (copy_for_far_sinks);
#   - before its second round, on the extraction of the first, register
#     groups clocked early get pads (trim_early_registers), so that every
#     domain's sinks, and in shift mode those of all three trees, fit a
#     window narrower than the limit (pad_early_groups). Pads decided on
#     placement estimates of the copies' nets came out up to 0.25 ns
#     longer than planned once routed (trial on run 18's database), so
#     the pads wait for the copies to be routed and extracted.

# Slew target at the slow corner for sink clock pins: run 18's extraction
# gave 1.29 times the typical slew there (0.251 against 0.194 ns at
# u_combiner/sp_wdata[24]), so 0.17 ns stands for about 0.13 ns at the
# typical corner, against the limit of 0.15 ns.
set ::eco_sink_slew 0.17

# Window of each domain's sinks after the pads, against the skew limit
# of 0.6 ns: pads come in steps of about 0.12 ns, rounded to the nearest
# step, so a group can stay up to 0.06 ns outside it.
set ::eco_clock_window 0.45

# Every net of the tree below a root mux, through tree buffers and the
# functional gates
proc clock_tree_nets {mux_name} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[[$block findInst $mux_name] findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[is_clock_gate $inst]} {
                set gated [gated_net $iterm]
                if {$gated ne "NULL"} {
                    lappend nets $gated
                }
            }
        }
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slew {iterm} {
    return [get_property [get_pins [pin_name $iterm]] slew_max]
}

# Cell for a tree buffer from its load: its loads' pins and a star of
# wire from its output to each of them, against the inner limits
# (clock_tree.tcl)
proc feeder_cell {inst} {
    set output [output_iterm $inst]
    set at [iterm_location $output]
    set load 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
        set load [expr {$load + [pin_capacitance [[[$iterm getInst] getMaster] getName] \
                                     [[$iterm getMTerm] getName]] \
                            + [manhattan $at [iterm_location $iterm]] * $::clock_wire_capacitance}]
    }
    set current [[$inst getMaster] getName]
    set chosen sg13g2_buf_16
    dict for {cell limit} $::inner_limits {
        if {$load <= $limit} {
            set chosen $cell
            break
        }
    }
    if {[buffer_drive_of $chosen] < [buffer_drive_of $current]} {
        return $current
    }
    return $chosen
}

proc buffer_drive_of {cell} {
    if {![regexp {_(\d+)$} $cell -> drive]} {
        error "eco_clock: no drive strength in $cell"
    }
    return $drive
}


proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The sinks of a net in two groups, the one near its driver and the
# one far from it: two-means on the pins' places, started from the
# driver and from the farthest sink.
proc far_sinks {driver_at iterms} {
    set places [lmap iterm $iterms {iterm_location $iterm}]
    set far_at $driver_at
    foreach place $places {
        if {[manhattan $place $driver_at] > [manhattan $far_at $driver_at]} {
            set far_at $place
        }
    }
    set near_at $driver_at
    for {set pass 0} {$pass < 10} {incr pass} {
        set near {}
        set far {}
        foreach iterm $iterms place $places {
            if {[manhattan $place $far_at] < [manhattan $place $near_at]} {
                lappend far $iterm $place
            } else {
                lappend near $iterm $place
            }
        }
        if {![llength $far] || ![llength $near]} break
        set near_at [centre [dict values $near]]
        set far_at [centre [dict values $far]]
    }
    return [dict keys $far]
}

# A tree buffer whose sinks (registers, SRAM and gate clock pins) see
# more than slew_limit ns at the slow corner gets a copy of its own
# cell beside its far sinks, fed from its own input net, so that those
# sinks keep the same number of stages. A copy needs room on the input
# net within max_fanout. Returns the names of the extracted nets that
# changed.
set ::clock_copy_index 0

proc copy_for_far_sinks {mux_names slew_limit max_fanout} {
    set block [ord::get_db_block]
    set partners [dict create]
    foreach pair [sync_stage_pairs] {
        set first "[[lindex $pair 0] getName]/CLK"
        set second "[[lindex $pair 1] getName]/CLK"
        dict set partners $first $second
        dict set partners $second $first
    }
    set changed {}
    set copies 0
    set moves 0
    set left {}
    foreach mux_name $mux_names {
        foreach net [clock_tree_nets $mux_name] {
            set driver [driver_inst $net]
            if {$driver eq "NULL" || ![is_tree_cell $driver]} continue
            set sinks {}
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_antenna $inst] || [is_tree_cell $inst]} continue
                lappend sinks $iterm
                set worst [expr {max($worst, [pin_slew $iterm])}]
            }
            if {$worst <= $slew_limit} continue
            set input [[$driver findITerm A] getNet]
            set feeder [driver_inst $input]
            if {$feeder eq "NULL" || ![is_tree_cell $feeder]} {
                lappend left [format "%s (%.3f ns, input net not driven by a tree buffer)" [$net getName] $worst]
                continue
            }
            set far [far_sinks [iterm_location [output_iterm $driver]] $sinks]
            # Synchronizer stages stay on one net (join_sync_clocks).
            set far_names [lmap iterm $far {pin_name $iterm}]
            foreach iterm $sinks {
                set name [pin_name $iterm]
                if {[dict exists $partners $name] && [dict get $partners $name] in $far_names
                    && $name ni $far_names} {
                    lappend far $iterm
                    lappend far_names $name
                }
            }
            # Sinks in one group, or a split with no room for a copy on the
            # input net: the buffer itself moves to the centre of its sinks.
            set reason ""
            if {![llength $far] || [llength $far] == [llength $sinks]} {
                set reason "one group"
            } elseif {[net_load_count $input] >= $max_fanout} {
                set reason "input net full"
            }
            if {$reason ne ""} {
                if {[move_to_sinks $driver $sinks $feeder]} {
                    lappend changed [$net getName] [$input getName]
                    incr moves
                } else {
                    lappend left [format "%s (%.3f ns, %s, beside its sinks already)" [$net getName] $worst $reason]
                }
                continue
            }
            set name clkcopy_[incr ::clock_copy_index]
            while {[$block findInst $name] ne "NULL"} {
                set name clkcopy_[incr ::clock_copy_index]
            }
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            lassign [out_of_walls [centre [lmap iterm $far {iterm_location $iterm}]] [wall_boxes]] x y
            $copy setLocation [dbu $x] [dbu $y]
            $copy setPlacementStatus PLACED
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $output
            }
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $output
            lappend changed [$net getName] [$input getName]
            incr copies
            puts [format "eco_clock: %s copies %s (%s) for %d of %d sinks, %.3f ns of slew, at (%.1f, %.1f)" \
                      $name [$driver getName] [[$driver getMaster] getName] [llength $far] \
                      [llength $sinks] $worst $x $y]
            # The input net now runs to the far sinks too. Its driver may be
            # a buf_1 pad, which gave 1.46 ns of slew on the wire across an
            # SRAM stack to a copy, or the buf_4 at the apb root, which then
            # made the whole apb tree 0.15 ns later (trials on run 18's
            # database). It takes the smallest cell that drives its new load
            # within the inner slew target, and never a smaller one than it
            # has.
            set cell [feeder_cell $feeder]
            if {$cell ne [[$feeder getMaster] getName]} {
                puts "eco_clock: [$feeder getName] grows from [[$feeder getMaster] getName] to $cell"
                $feeder swapMaster [[ord::get_db] findMaster $cell]
            }
        }
    }
    puts "eco_clock: $copies buffer copies, $moves buffers moved to their sinks, [llength $left] nets over the slew target left as they are"
    foreach entry $left {
        puts "eco_clock: left $entry"
    }
    return [lsort -unique $changed]
}

# A tree buffer whose sinks stand in one group away from it, or whose
# input net has no room for a copy, moves to the centre of its sinks, so
# that the long wire lies ahead of it, where it drives one pin. In run 22
# the tree builder had put the leaf buffers of u_combiner/power_clk and
# u_regs/request_clk in a column at x 1114 to 1129 um, up to 325 um from
# their registers, and 8 register clock pins saw 0.179 to 0.207 ns of
# slew at the typical corner, against 0.15 ns. The feeder then takes the
# smallest cell that drives the longer wire within the inner slew
# target. A centre inside an SRAM's halo is moved out to the halo's
# nearest edge (out_of_walls, clock_tree.tcl): in run 25 the centre of
# the registers of clkbuf_3_3__f_u_regs/request_clk lay in u_coef_ram's
# halo, and legalization put the buffer back 67 um away. Returns 1 when
# the buffer moved, 0 when it stands within 20 um of the centre already.
proc move_to_sinks {driver sinks feeder} {
    set output [output_iterm $driver]
    lassign [out_of_walls [centre [lmap iterm $sinks {iterm_location $iterm}]] [wall_boxes]] x y
    if {[manhattan [iterm_location $output] [list $x $y]] < 20.0} {
        return 0
    }
    set from [iterm_location $output]
    $driver setLocation [dbu $x] [dbu $y]
    $driver setPlacementStatus PLACED
    puts [format "eco_clock: %s (%s) moves from (%.1f, %.1f) to its %d sinks at (%.1f, %.1f)" \
              [$driver getName] [[$driver getMaster] getName] {*}$from [llength $sinks] $x $y]
    set cell [feeder_cell $feeder]
    if {$cell ne [[$feeder getMaster] getName]} {
        puts "eco_clock: [$feeder getName] grows from [[$feeder getMaster] getName] to $cell"
        $feeder swapMaster [[ord::get_db] findMaster $cell]
    }
    return 1
}

# Pads ahead of a mux's scan_clk input, from the mux back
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

# Takes out the pad that drives a pin and joins the pin to the pad's
# input net, whose name it returns.
proc remove_pad_ahead {iterm} {
    set net [$iterm getNet]
    set pad [driver_inst $net]
    if {$pad eq "NULL" || ![string match clkpad_* [$pad getName]] || [net_load_count $net] != 1} {
        error "eco_timing: no pad of its own ahead of [[$iterm getInst] getName]"
    }
    set input [[$pad findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $iterm connect $input
    return [$input getName]
}

# Pads ahead of the latest tree's mux only add to the insertion. The
# tree stage sets them on placement estimates, and routed, a tree can
# come out latest with its pads: in run 22 the apb tree's scan_clk input
# had four buf_1 pads (0.485 ns) and its latest register in shift was
# 0.19 ns later than the dsp tree's, which has no pad, and a reroute of
# the apb root net in a trial took it 0.06 ns later still, past the
# 2.7 ns insertion limit in the clock report's terms. While the latest
# tree is later than the others by 0.02 ns or more, it gives back the pad
# next to its mux, each removal timed. Shift-mode case analysis is set
# by the caller. Returns the names of the nets that now reach the muxes:
# a second pad given back destroys the net that the first one returned
# (run 24, four pads on the apb tree).
# New pads are named past every pad of the database, since a name given
# back here and taken again by a new pad in the same session still has
# the old net's saved guides: run 25's round 2 gave back clkpad_494, and
# the early-group pad that took its name was left without a global route.
proc give_back_pads {mux_names} {
    foreach pad [[ord::get_db_block] getInsts] {
        if {[regexp {^clkpad_(\d+)$} [$pad getName] -> index]} {
            set ::pad_index [expr {max($::pad_index, $index)}]
        }
    }
    set returned {}
    while {1} {
        set order [lsort -real -decreasing -index 1 [lmap mux_name $mux_names {
            list $mux_name [lindex [arrival_window [tree_sinks $mux_name]] 1]}]]
        lassign [lindex $order 0] mux_name high
        set other [lindex $order 1 1]
        if {$high - $other < 0.02 || ![llength [mux_pads $mux_name]]} break
        set pad_net [[find_iterm $mux_name/A1] getNet]
        set pad_name [[driver_inst $pad_net] getName]
        set gone [$pad_net getName]
        set returned [lsearch -all -inline -exact -not $returned $gone]
        lappend returned [remove_pad_ahead [find_iterm $mux_name/A1]]
        puts [format "eco_clock: %s gives back %s, its latest register was %.3f ns, the others' %.3f ns" \
                  $mux_name $pad_name $high $other]
    }
    return $returned
}

proc net_names {} {
    set names [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set names [$net getName] 1
    }
    return $names
}

# Names of the extracted nets (those in old_nets) on cells that the ECO
# added since the states in before were taken
proc old_nets_of_new_cells {before old_nets} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $old_nets [$net getName]]} {
                lappend names [$net getName]
            }
        }
    }
    return $names
}

# Parasitics again, with the named nets left to placement estimates
# until they are routed and extracted
proc load_parasitics_without {tag new_tag names} {
    global flow_out
    set file [open $flow_out/reports/${new_tag}_nets.txt w]
    puts $file [join [lsort -unique $names] \n]
    close $file
    foreach corner {slow fast} {
        exec python3 flow/spef_drop.py $flow_out/reports/${tag}_$corner.spef \
            $flow_out/reports/${new_tag}_$corner.spef $flow_out/reports/${new_tag}_nets.txt
    }
    load_parasitics $new_tag
}

# Each domain's sink window, earliest and latest late arrival
proc report_domain_windows {mux_names title} {
    foreach mux_name $mux_names {
        lassign [arrival_window [tree_sinks $mux_name]] low high
        puts [format "eco_clock: %s %-26s %.3f to %.3f, skew %.3f" $title $mux_name $low $high \
                  [expr {$high - $low}]]
    }
}

# Pads for the early register groups on the extraction named by tag, in
# shift mode: each domain to its own latest sink, then all three trees
# to the latest of all (the scan_clk span). The nets that the pads change
# fall back to placement estimates, and lose their guides so that they
# are routed anew. Returns the tag of the parasitics so loaded.
proc pad_early_groups {tag before saved_guides_name} {
    upvar $saved_guides_name saved_guides
    set root_muxes {u_clkctl_dsp/u_mux/u_cell u_clkctl_rx/u_mux/u_cell u_clkmux_apb/u_cell}
    set extracted_nets [net_names]
    remove_fillers
    load_parasitics $tag
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_se]
    report_domain_windows $root_muxes "extracted"
    set ::returned_nets [give_back_pads $root_muxes]
    if {[llength $::returned_nets]} {
        report_domain_windows $root_muxes "with pads given back"
    }
    set refresh [list refresh_pad_parasitics $tag $before $extracted_nets]
    trim_early_registers $root_muxes $::eco_clock_window 3 0 0 $refresh
    {*}$refresh
    report_domain_windows $root_muxes "with pads"
    trim_early_registers $root_muxes $::eco_clock_window 3 0 1 $refresh
    set edited [{*}$refresh]
    report_domain_windows $root_muxes "with span pads"
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_se]
    if {![llength $edited]} {
        return $tag
    }
    foreach name $edited {
        dict unset saved_guides $name
    }
    return clock_pads
}

# Parasitics with every extracted net that a pad changed left to
# placement estimates, as are the pads' own new nets. Returns the names
# of those extracted nets.
proc refresh_pad_parasitics {tag before extracted_nets} {
    set edited [lsort -unique [concat [old_nets_of_new_cells $before $extracted_nets] $::returned_nets]]
    if {[llength $edited]} {
        load_parasitics_without $tag clock_pads $edited
    } else {
        load_parasitics $tag
    }
    return $edited
}
