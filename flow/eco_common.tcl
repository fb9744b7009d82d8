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

# Guides of every signal net, as {layer via_layer box flags} lists by net
proc save_guides {} {
    set saved [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {[llength $guides]} {
            dict set saved [$net getName] $guides
        }
    }
    return $saved
}

proc restore_guides {saved skip} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set restored 0
    dict for {name guides} $saved {
        if {[dict exists $skip $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        $net clearGuides
        foreach entry $guides {
            lassign $entry layer via x0 y0 x1 y1 congested jumper to_term
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
        incr restored
    }
    return $restored
}

# The global router routes in its incremental mode only the nets that
# change while that mode is on, and only once it has routed in the same
# session: started cold, it left 42 new nets of run 7 without guides.
# The caller therefore runs a full global route before its edits, which
# moves the guides of every net, and hands over the guides as they were
# before it. Inside the incremental mode, each changed net without
# guides is made again under a new name with its pins moved over, and
# every other one has a pin taken off and put back, so that the router
# routes it. Every net not routed again then gets its old guides back,
# which match its wires: a trial on run 6 without that began detailed
# routing with 6,124 markers and still had 61 after 43 passes.
proc reroute_nets {names report_name saved_guides} {
    global flow_out
    set block [ord::get_db_block]
    set routed [dict create]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {![dict exists $saved_guides $name]} {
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
            dict set routed ${name}_eco 1
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$inst findITerm $pin] connect $net
        }
        dict set routed $name 1
    }
    global_route -end_incremental

    set missing {}
    foreach name [dict keys $routed] {
        set net [$block findNet $name]
        if {[$net getITermCount] + [$net getBTermCount] >= 2 && ![llength [$net getGuides]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "eco: [llength $missing] nets have no global route: [lrange $missing 0 9]"
    }
    puts "eco: [restore_guides $saved_guides $routed] nets keep their old guides"

    detailed_route \
        -output_drc $flow_out/reports/$report_name.rpt \
        -droute_end_iter 64 \
        -verbose 1
    puts "eco: [router_markers $flow_out/reports/$report_name.rpt] router violations after $report_name"
}

# Nets with an open, from an extraction of the saved database: a driver
# that the SPEF leaves partly annotated has a load that its wires do not
# reach. The detailed router reports no marker for it (run 24: a spare
# group's tie net, found only by the timing ECO's check after a round).
proc open_nets {database tag} {
    global flow_out
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $flow_out/reports/$tag
    exec openroad -no_init -threads 8 -exit flow/extract.tcl > $flow_out/logs/extract_$tag.log 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_out/reports/${tag}_$corner.spef
    }
    with_output_to_variable listing {
        report_parasitic_annotation -report_unannotated
    }
    set file [open $flow_out/reports/${tag}_annotation.txt w]
    puts $file $listing
    close $file

    set start [string first "partially unannotated drivers" $listing]
    if {$start < 0 || ![regexp {Found (\d+) partially unannotated drivers} $listing -> count]} {
        error "$tag: no count of partly annotated drivers in $flow_out/reports/${tag}_annotation.txt"
    }
    set block [ord::get_db_block]
    set names {}
    foreach line [lrange [split [string range $listing $start end] \n] 1 end] {
        if {![regexp {^ (\S+)$} $line -> pin_name]} continue
        set pin [get_pins $pin_name]
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {[$block findNet $net_name] eq "NULL"} {
            error "$tag: net $net_name of partly annotated driver $pin_name not in the database"
        }
        lappend names $net_name
    }
    if {[llength $names] != $count} {
        error "$tag: $count partly annotated drivers counted, [llength $names] read"
    }
    return [lsort -unique $names]
}

# Nets named by the router's markers keep their guides, since no pin of
# theirs moved.
proc reroute_in_place {names report_name} {
    global flow_out
    set block [ord::get_db_block]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route \
        -output_drc $flow_out/reports/$report_name.rpt \
        -droute_end_iter 64 \
        -verbose 1
    puts "eco: [router_markers $flow_out/reports/$report_name.rpt] router violations after $report_name"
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
