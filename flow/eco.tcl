# ------------------------------------------------------------------
# eco.tcl
# Router and antenna repair on the routed rlm
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count 8
open_stage routed
set ::clock_tree_built 1
read_constraints
set_routing
file mkdir $flow_out/reports
set block [ord::get_db_block]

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

# ---------------------------------------------------------------
# Nets named in the router's report
# ---------------------------------------------------------------
# Each marker lists its sources as net or instance names. Supply nets
# and instances are left as drawn.
set reroute {}
set report_file $flow_out/reports/route_drc.rpt
if {![file exists $report_file]} {
    error "eco: no router report $report_file"
}
set report [open $report_file]
while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source $sources {
        set net [$block findNet [string map {net: {}} $source]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $reroute} {
            lappend reroute [$net getName]
        }
    }
}
close $report
puts "eco: [llength $reroute] nets named by the router's markers"

# ---------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------
# The filler is taken out, since it leaves no room for an antenna
# diode, and placed again at the end.
remove_fillers
if {[llength $reroute]} {
    global_route -start_incremental
    foreach name $reroute {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $flow_out/reports/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    puts "eco: [router_markers $flow_out/reports/eco_drc.rpt] router violations after the reroute"
}

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------
# Detailed routing can lengthen a net past the ratio that the repair
# at global route allowed for, so diodes are added on the routed wires
# and their nets routed again, up to four rounds. A round that places
# no diode ends the repair, since routing again changes nothing.
set round 0
while {[check_antennas] && $round < 4} {
    incr round
    set cells [llength [$block getInsts]]
    repair_antennas sg13g2_antennanp -ratio_margin 20
    if {[llength [$block getInsts]] == $cells} {
        puts "eco: antenna round $round placed no diode"
        break
    }
    detailed_route \
        -output_drc $flow_out/reports/antenna_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    puts "eco: [router_markers $flow_out/reports/antenna_drc.rpt] router violations after antenna round $round"
}
if {[check_antennas -verbose]} {
    puts "eco: antenna violations remain after $round rounds"
}

# ---------------------------------------------------------------
# Filler
# ---------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage eco
