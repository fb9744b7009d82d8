# ------------------------------------------------------------------
# global.tcl
# Global placement of rlm
# ------------------------------------------------------------------

source flow/common.tcl
open_stage grid
set_routing

set block [ord::get_db_block]
set core [$block getCoreArea]

# ---------------------------------------------------------------
# Clock controllers
# ---------------------------------------------------------------
# Each controller is placed by hand where its tree starts, and fixed.
# The dsp_clk one stands at the north end of the middle-row gap under
# its port, so that the scan_clk paths through the three roots stay
# balanced in shift; the rx_clk one stands beside ingest at the west
# edge. The placer's regions diverge (GPL-0304) on boxes this small.
proc place_controller {name pattern x0 y0 x1} {
    global site_width
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "global: no cell matches $pattern"
    }
    set rows {}
    foreach row [$block getRows] {
        set y [um [[$row getBBox] yMin]]
        if {$y >= $y0 - 1e-6} {
            lappend rows [list $y $row]
        }
    }
    set rows [lsort -real -index 0 $rows]
    set index 0
    set x $x0
    foreach inst $cells {
        set width [um [[$inst getMaster] getWidth]]
        if {$x + $width > $x1} {
            incr index
            set x $x0
        }
        lassign [lindex $rows $index] y row
        set origin_x [um [lindex [$row getOrigin] 0]]
        set x [expr {$origin_x + ceil(($x - $origin_x) / $site_width - 1e-6) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
    }
    puts [format "global: %-14s %3d cells from %.2f %.2f, %d rows" $name [llength $cells] $x0 $y0 [expr {$index + 1}]]
}

set gap_x0 [um [$core xMin]]
set gap_x1 [um [$core xMax]]
set gap_top 0.0
foreach row [list $middle_lower_row $middle_upper_row] {
    set split [lsearch $row |]
    set west [[find_macro [lindex $row [expr {$split - 1}]]] getBBox]
    set east [[find_macro [lindex $row [expr {$split + 1}]]] getBBox]
    set gap_x0 [expr {max($gap_x0, [um [$west xMax]])}]
    set gap_x1 [expr {min($gap_x1, [um [$east xMin]])}]
    set gap_top [expr {max($gap_top, [um [$west yMax]], [um [$east yMax]])}]
}
set pin [[$block findBTerm dsp_clk] getBBox]
set pin_x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
set pin_x [expr {min(max($pin_x, $gap_x0 + $macro_halo + $controller_size / 2),
                     $gap_x1 - $macro_halo - $controller_size / 2)}]
place_controller dsp_controller u_clkctl_dsp/* \
    [expr {$pin_x - $controller_size / 2}] [expr {$gap_top - $controller_size}] \
    [expr {$pin_x + $controller_size / 2}]

# The rx_clk controller stands in ingest's part of band A, up against
# the middle row. At the west edge, scan_clk ran 2.4 mm from its port to
# the rx root mux and back north to the rx agent, which made the rx tree,
# and with it the balanced shift insertion, 0.5 ns late.
set band_a_y1 [um [[[find_macro [lindex $middle_lower_row 0]] getBBox] yMin]]
set rx_x [expr {[um [$core xMin]] + [lindex $rx_controller_inset 0]}]
place_controller rx_controller u_clkctl_rx/* \
    $rx_x [expr {$band_a_y1 - [lindex $rx_controller_inset 1]}] [expr {$rx_x + $controller_size}]

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density 0.60
global_placement -density $place_density -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage global
