# ------------------------------------------------------------------
# sync_apart.tcl
# Bad case: one synchronizer's stages 300 um apart
# ------------------------------------------------------------------
# Sourced by scripts/check_floorplan.tcl on the loaded design; nothing
# is written back. The check must refuse u_ingest/u_cfg_req_sync, whose
# second stage moves 300 um along its row, toward the core's wider side.

set block [ord::get_db_block]
set second [$block findInst {u_ingest/u_cfg_req_sync/q$_DFF_PN0_}]
set core [$block getCoreArea]
set location [$second getLocation]
set x [lindex $location 0]
set shift [dbu 300.0]
if {$x - [$core xMin] < [$core xMax] - $x} {
    set x [expr {$x + $shift}]
} else {
    set x [expr {$x - $shift}]
}
$second setPlacementStatus PLACED
$second setLocation $x [lindex $location 1]
