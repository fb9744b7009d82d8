# ------------------------------------------------------------------
# route_global.tcl
# Global routing, antenna repair and filler of rlm
# ------------------------------------------------------------------

source flow/common.tcl
source flow/firm_cells.tcl
set_thread_count 8
open_stage cts
set ::clock_tree_built 1
read_constraints
set_repair_rules

set block [ord::get_db_block]
file mkdir $flow_out/reports

# ---------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------
# The platform's tracks miss the cells' grid, so every signal layer
# gets the site width across and a ninth of the row height along.
foreach layer_name $signal_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL"} {
        odb::dbTrackGrid_destroy $grid
    }
    make_tracks $layer_name -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# ---------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------
set_global_routing_adjustments
set_routing

global_route -congestion_iterations 50 \
    -congestion_report_file $flow_out/reports/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------
# Repair with routed estimates
# ---------------------------------------------------------------
# Cells that repair adds or moves are legalized, and only their nets
# are routed again.
# The slew and capacitance margins cover the 12 % that the sign-off
# extraction adds to the capacitance at the slow corner.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Hold repair puts delay cells in front of SRAM inputs, whose slow edges
# break the macros' 0.595 ns transition limit (run 5).
repair_design -slew_margin 20 -cap_margin 20
set released [release_firm_overlaps]
detailed_placement
foreach inst $released {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
global_route -end_incremental \
    -congestion_report_file $flow_out/reports/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas

# ---------------------------------------------------------------
# Filler
# ---------------------------------------------------------------
# Plain filler only: the decap cells break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage route_global
