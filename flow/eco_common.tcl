# ------------------------------------------------------------------
# eco_common.tcl
# Rerouting and antenna rounds on the routed rlm
# ------------------------------------------------------------------

proc router_markers {report_file} {
    set markers 0
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
    return $markers
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend found [$net getName]
        }
    }
    return $found
}

# The global router routes in its incremental mode only the nets that
# change while that mode is on, and it ignores nets made since its last
# full run: the 42 new nets of run 7 got no guides. Inside the mode,
# each net without guides is therefore made again under a new name and
# its pins moved over, and every other net has one pin taken off and put
# back. The router must have routed in this session already, or it
# routes nothing. Returns the names of the nets as routed.
proc reroute_nets {names report_name} {
    global flow_out
    set block [ord::get_db_block]
    set routed {}
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {![llength [$net getGuides]]} {
            set copy [odb::dbNet_create $block ${name}_eco]
            $copy setSigType [$net getSigType]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $copy
            }
            foreach bterm [$net getBTerms] {
                $bterm connect $copy
            }
            odb::dbNet_destroy $net
            lappend routed ${name}_eco
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$inst findITerm $pin] connect $net
        }
        lappend routed $name
    }
    global_route -end_incremental
    set missing {}
    foreach name $routed {
        set net [$block findNet $name]
        if {[$net getITermCount] + [$net getBTermCount] >= 2 && ![llength [$net getGuides]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "eco: [llength $missing] nets have no global route: [lrange $missing 0 9]"
    }
    detailed_route \
        -output_drc $flow_out/reports/$report_name.rpt \
        -droute_end_iter 64 \
        -verbose 1
    puts "eco: [router_markers $flow_out/reports/$report_name.rpt] router violations after $report_name"
    return $routed
}

# Detailed routing can lengthen a net past the ratio that the repair
# at global route allowed for, so diodes are added on the routed wires
# and their nets routed again, up to four rounds. A round that places
# no diode ends the repair, since routing again changes nothing.
proc antenna_rounds {stage} {
    global flow_out
    set block [ord::get_db_block]
    set round 0
    while {[check_antennas] && $round < 4} {
        incr round
        set cells [llength [$block getInsts]]
        repair_antennas sg13g2_antennanp -ratio_margin 20
        if {[llength [$block getInsts]] == $cells} {
            puts "$stage: antenna round $round placed no diode"
            break
        }
        detailed_route \
            -output_drc $flow_out/reports/${stage}_antenna_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
        puts "$stage: [router_markers $flow_out/reports/${stage}_antenna_drc.rpt] router violations after antenna round $round"
    }
    if {[check_antennas -verbose]} {
        puts "$stage: antenna violations remain after $round rounds"
    }
}
