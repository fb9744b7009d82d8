# ------------------------------------------------------------------
# routed.tcl
# Detailed routing of rlm
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count 12
open_stage route_global
set ::clock_tree_built 1
read_constraints
set_routing
file mkdir $flow_out/reports

detailed_route \
    -output_drc $flow_out/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# The violation count comes from the router's own report.
set markers 0
set report [open $flow_out/reports/route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "routed: $markers router violations"

save_stage routed
