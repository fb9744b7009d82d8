# ------------------------------------------------------------------
# eco_timing.tcl
# Timing repair of the routed rlm on extracted wires
# ------------------------------------------------------------------
# ECO_START_DB names a final database and ECO_SPEF_DIR the parasitics
# folder of its sign-off run, whose slow and fast SPEF files are read.
# Writes FLOW_OUT/eco.odb, from which final.tcl and gds.sh go on.
#
# In its first trial (run 7) the global router, started after the edits,
# gave the 42 new nets no guides, and they were left unrouted. It is not
# part of make signoff until that is mended.

source flow/common.tcl
set_thread_count 4
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set_routing
set block [ord::get_db_block]
file mkdir $flow_out/reports

set spef_dir $::env(ECO_SPEF_DIR)
foreach corner {slow fast} {
    set files [glob -nocomplain $spef_dir/${corner}*.spef]
    if {[llength $files] != 1} {
        error "eco_timing: [llength $files] SPEF files for the $corner corner in $spef_dir"
    }
    read_spef -corner $corner [lindex $files 0]
}

puts "eco_timing: before repair"
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair works on the extracted wires alone; the global router only
# routes the changed nets afterwards, since starting it first made the
# resizer read its unfinished routes (RSZ-0074).
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.02
repair_timing -setup -setup_margin 0.02
detailed_placement
check_placement

# Nets of every added, resized or moved cell are routed again
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
            lappend nets [$net getName]
        }
    }
}
puts "eco_timing: [llength $nets] nets to route again"
global_route -start_incremental
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -output_drc $flow_out/reports/eco_timing_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ---------------------------------------------------------------
# Filler
# ---------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

puts "eco_timing: after repair, before extraction"
report_worst_slack -max
report_worst_slack -min

save_stage eco
