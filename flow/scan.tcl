# ------------------------------------------------------------------
# scan.tcl
# Scan flop replacement of rlm
# ------------------------------------------------------------------
# Runs ahead of the power grid, because scan_replace stops on IHP once
# the grid is built. The chains are stitched after global placement.

source flow/common.tcl
open_stage pins

# Synchronizer first stages (stage0 of every rlm_sync) and the clock
# controllers keep their plain flops.
set unscanned {}
foreach inst [concat [sync_first_stages] [controller_flops]] {
    lappend unscanned [get_cells [$inst getName]]
}
puts "scan: [llength $unscanned] flops left unscanned"
set_dont_touch $unscanned

scan_replace

unset_dont_touch $unscanned

# Scan enable to every scan flop now; the scan inputs follow placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_se] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $scan_enable
        incr scan_flops
    }
}
puts "scan: $scan_flops scan flops"

save_stage scan
