# ------------------------------------------------------------------
# final.tcl
# Final database, DEF and abstract of rlm
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count 8
open_stage routed
global_connect

# Written before any extraction, which drops the router's patches
save_stage final
write_def $flow_out/final.def
write_verilog $flow_out/final.v

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------
# The keep-out's own obstructions are dropped from this session
# before the abstract is written, so that the chip sees the fuse
# bank's corner free. Every other shape stands as drawn.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]
        && [um [$box getDX]] >= $keepout_size && [um [$box getDY]] >= $keepout_size} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_factor 0 $flow_out/final.lef
