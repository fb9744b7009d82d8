# ------------------------------------------------------------------
# sync_buffered.tcl
# Bad case: a buffer between two synchronizer stages
# ------------------------------------------------------------------
# Sourced by scripts/check_floorplan.tcl on the loaded design; nothing
# is written back. The check must refuse u_regs/u_cfg_ack_sync, whose
# second stage is fed through a buf_1 placed on its first stage, so
# that the stages stay as close as they were.

set block [ord::get_db_block]
set first [$block findInst {u_regs/u_cfg_ack_sync/stage0$_DFF_PN0_}]
set second [$block findInst {u_regs/u_cfg_ack_sync/q$_DFF_PN0_}]
set stage_net [[$first findITerm Q] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] sync_case_buffer]
set buffered [odb::dbNet_create $block sync_case_net]

# The database refuses new pins on a dont-touch net (ODB-0373).
$stage_net setDoNotTouch 0
[$buffer findITerm A] connect $stage_net
[$second findITerm D] disconnect
[$second findITerm D] connect $buffered
[$buffer findITerm X] connect $buffered
$buffer setLocation {*}[$first getLocation]
$buffer setPlacementStatus PLACED
