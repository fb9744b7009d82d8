# ------------------------------------------------------------------
# eco_pins.tcl
# Clock pin moves on the routed rlm
# ------------------------------------------------------------------

source flow/common.tcl
source flow/eco_common.tcl
source flow/eco_repair.tcl
set_thread_count 12
open_stage eco_timing
set ::clock_tree_built 1
read_constraints
set_routing
file mkdir $flow_out/reports
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------
# As in the timing ECO, a full global route lets the router route the
# changed nets incrementally (reroute_nets).
set saved_guides [save_guides]
set_global_routing_adjustments
global_route -congestion_iterations 50 \
    -congestion_report_file $flow_out/reports/congestion_eco_pins.rpt

# ---------------------------------------------------------------
# Pin moves
# ---------------------------------------------------------------
# The timing ECO moved clkbuf_3_3__f of the dsp agent's start_clk tree
# to the centre of its five sinks, since its input net had no room for
# a copy, and that left three of them 60 to 180 um below it and two
# 100 to 150 um above. Run 29's sign-off read 309.1 ps of slew at the
# typical corner on all five against 150 ps. The two above move to
# clkbuf_3_1__f, a leaf of the same tree and depth whose own three
# sinks stand beside them.
# The names are those of the database, backslashes included.
set pin_moves {
    {{u_regs/u_dsp_agent/btbl_wdata\[13\]$_DFF_P_} CLK
     {clkbuf_3_3__f_u_regs\/u_dsp_agent\/start_clk} {clkbuf_3_1__f_u_regs\/u_dsp_agent\/start_clk}}
    {{u_regs/u_dsp_agent/btbl_addr\[5\]$_DFF_P_} CLK
     {clkbuf_3_3__f_u_regs\/u_dsp_agent\/start_clk} {clkbuf_3_1__f_u_regs\/u_dsp_agent\/start_clk}}
}

set changed {}
foreach move $pin_moves {
    lassign $move inst_name pin_name from_name to_name
    set inst [$block findInst $inst_name]
    set from [$block findInst $from_name]
    set to [$block findInst $to_name]
    if {$inst eq "NULL" || $from eq "NULL" || $to eq "NULL"} {
        error "eco_pins: $inst_name, $from_name or $to_name is not in the layout"
    }
    set iterm [$inst findITerm $pin_name]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [driver_inst $old_net] ne $from} {
        error "eco_pins: $inst_name/$pin_name is not driven by $from_name"
    }
    set new_net [[$to findITerm X] getNet]
    set loads [expr {[$new_net getITermCount] - 1}]
    if {$loads >= 8} {
        error "eco_pins: [$new_net getName] has $loads loads already"
    }
    $iterm disconnect
    $iterm connect $new_net
    lappend changed [$old_net getName] [$new_net getName]
    puts "eco_pins: $inst_name/$pin_name from [$old_net getName] to [$new_net getName]"
}
set changed [lsort -unique $changed]

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
file delete $flow_out/reports/eco_pins_drc.rpt $flow_out/reports/eco_pins_antenna_drc.rpt
foreach name $changed {
    dict unset saved_guides $name
}
reroute_nets $changed eco_pins_drc $saved_guides
restore_net_names $changed
antenna_rounds eco_pins

set report $flow_out/reports/eco_pins_antenna_drc.rpt
if {![file exists $report]} {
    set report $flow_out/reports/eco_pins_drc.rpt
}
set markers [router_markers $report]
if {$markers} {
    error "eco_pins: $markers router violations, see $report"
}
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
    error "eco_pins: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}
check_placement
global_connect
save_stage eco_pins

# Every net must come out of extraction whole (see open_nets).
set opens [open_nets $flow_out/eco_pins.odb eco_pins]
if {[llength $opens]} {
    file rename -force $flow_out/eco_pins.odb $flow_out/eco_pins_failed.odb
    error "eco_pins: [llength $opens] nets with an open: [lrange $opens 0 9]"
}
puts "eco_pins: [llength $changed] nets routed again, 0 router violations, no open"
