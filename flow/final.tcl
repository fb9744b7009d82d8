# ------------------------------------------------------------------
# final.tcl
# Final database, DEF and abstract of rlm
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count 8
open_stage eco_pins
global_connect

# Written before any extraction, which drops the router's patches
save_stage final
write_def $flow_out/final.def
write_verilog $flow_out/final.v

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------
# Every layer that the block uses is blocked over the die but for the
# fuse bank's keep-out, and TopMetal2 is left free for the chip's
# straps. The tool's own obstructions cover the whole die on every
# layer, so its OBS section is replaced. The OVERLAP shapes give the
# outline without the keep-out, so that the chip's placer sees the
# fuse bank's corner as free.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]
        && [um [$box getDX]] >= $keepout_size && [um [$box getDY]] >= $keepout_size} {
        set keepout [list [um [$box xMin]] [um [$box yMax]]]
    }
}
if {![llength $keepout]} {
    error "final: no keep-out obstruction at the die's south-east corner"
}
lassign $keepout keepout_x keepout_y
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]

write_abstract_lef -bloat_occupied_layers $flow_out/final_bloated.lef
set source [open $flow_out/final_bloated.lef]
set lines [split [read $source] "\n"]
close $source

set output [open $flow_out/final.lef w]
set in_obs 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set in_obs 1
        puts $output $line
        foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            puts $output "    LAYER $layer ;"
            puts $output [format "     RECT 0 0 %.3f %.3f ;" $keepout_x $keepout_y]
            puts $output [format "     RECT 0 %.3f %.3f %.3f ;" $keepout_y $die_x $die_y]
        }
        continue
    }
    if {$in_obs} {
        if {[string trim $line] eq "END"} {
            set in_obs 0
            puts $output $line
        }
        continue
    }
    puts $output $line
}
close $output
file delete $flow_out/final_bloated.lef
