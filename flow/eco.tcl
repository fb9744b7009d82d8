# ------------------------------------------------------------------
# eco.tcl
# Router and antenna repair on the routed rlm
# ------------------------------------------------------------------

source flow/common.tcl
source flow/eco_common.tcl
set_thread_count 12
open_stage routed
set ::clock_tree_built 1
read_constraints
set_routing
file mkdir $flow_out/reports
set block [ord::get_db_block]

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
    reroute_in_place $reroute eco_drc
}

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------
antenna_rounds eco

# ---------------------------------------------------------------
# Filler
# ---------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage eco

# ---------------------------------------------------------------
# Opens
# ---------------------------------------------------------------
# Each net with an open is routed again on its guides, once. One that
# keeps an open stops the stage.
set opens [open_nets $flow_out/eco.odb eco_opens]
puts "eco: [llength $opens] nets with an open: [lrange $opens 0 9]"
if {[llength $opens]} {
    remove_fillers
    reroute_in_place $opens eco_opens_drc
    antenna_rounds eco
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    save_stage eco
    set left [open_nets $flow_out/eco.odb eco_opens_after]
    if {[llength $left]} {
        file rename -force $flow_out/eco.odb $flow_out/eco_failed.odb
        error "eco: [llength $left] nets keep an open after routing again: [lrange $left 0 9]"
    }
}
