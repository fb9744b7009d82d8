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
# Port buffers
# ---------------------------------------------------------------
# Every signal port drives or is driven by a buffer at its pin. The
# clock ports get theirs in the tree stage (a repeater at the port),
# and the scan ports at stitching, which joins them to the chains.
set_dont_touch [get_nets scan_so*]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
unset_dont_touch [get_nets scan_so*]

set anchored {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_4 [[$inst getMaster] getName]]} continue
        set box [$bterm getBBox]
        lassign [clamp_to_core [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [um [expr {([$box yMin] + [$box yMax]) / 2}]] 3.0] x y
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        lappend anchored $inst
    }
}
puts "global: [llength $anchored] port buffers at their pins"

# ---------------------------------------------------------------
# SRAM input buffers
# ---------------------------------------------------------------
# A gate that drives an SRAM input does so through a buf_2 of its own,
# which joins the pin rows below. Pulled to the pin edge itself, the
# gate took its inputs over long unrepeated wires, and an o21ai_1 drove
# u_acc0_ram A_ADDR[5] at 0.63 ns against 0.60 ns (run 12). The buffers
# are not dont-touch, since that stops repair in front of them (RSZ-3006).
set pin_buffers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
        set driver [driver_inst $net]
        if {$driver eq "NULL"} continue
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue

        # insert_buffer may rename the buffer, so it is found as the new driver.
        set index [llength $pin_buffers]
        insert_buffer -buffer_cell sg13g2_buf_2 \
            -load_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]] \
            -buffer_name sram_pin_buf_$index -net_name sram_pin_net_$index
        set buffer [driver_inst [$iterm getNet]]
        if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "sg13g2_buf_2"} {
            error "global: no buffer in front of [$macro getName]/[[$iterm getMTerm] getName]"
        }
        lappend pin_buffers $buffer
    }
}
puts "global: [llength $pin_buffers] gate-driven SRAM inputs buffered"

# ---------------------------------------------------------------
# SRAM pin registers
# ---------------------------------------------------------------
# Registers and input buffers wired straight to an SRAM pin are fixed in
# rows just outside the halo at the pin edge, before the placer runs, so
# that the pins see short wires. Left free in run 6, the coefficient
# RAM's read registers were placed beside the macro, 220 um of wire
# around its corner.
set pin_registers [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match *CLK [[$iterm getMTerm] getName]]} continue
        lassign [iterm_location $iterm] pin_x pin_y
        if {$pin_y - [um [$box yMin]] < [um [$box yMax]] - $pin_y} {
            set edge [list [expr {[um [$box yMin]] - $macro_halo}] -1]
        } else {
            set edge [list [expr {[um [$box yMax]] + $macro_halo}] 1]
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
            if {[$master isSequential]} {
                if {[$iterm isOutputSignal] ? [[$other getMTerm] getName] ne "D" : ![$other isOutputSignal]} continue
            } elseif {[$iterm isOutputSignal] || ![$other isOutputSignal] || [$net getITermCount] > 4} {
                continue
            }
            dict lappend pin_registers [$inst getName] [list $pin_x $edge]
        }
    }
}

# Registers of one edge are packed into rows by pin position, each
# row filled west to east, a register going one row further out when
# it would sit more than two widths east of its pins.
set rows [dict create]
foreach name [dict keys $pin_registers] {
    set pins [dict get $pin_registers $name]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex $pin 0]}]
    }
    dict lappend rows [lindex $pins 0 1] [list $name [expr {$sum / [llength $pins]}]]
}
dict for {edge registers} $rows {
    lassign $edge edge_y direction
    set row_ends {}
    foreach entry [lsort -real -index 1 $registers] {
        lassign $entry name target_x
        set inst [$block findInst $name]
        set width [um [[$inst getMaster] getWidth]]
        set want [expr {$target_x - $width / 2}]
        for {set row 0} {1} {incr row} {
            if {$row == [llength $row_ends]} {
                lappend row_ends -1e9
            }
            set x [expr {max($want, [lindex $row_ends $row])}]
            if {$x - $want <= 2 * $width} break
        }
        lset row_ends $row [expr {$x + $width}]
        set y [expr {$edge_y + $direction * ($row + 0.5) * $row_height - $row_height / 2}]
        lassign [clamp_to_core $x $y 3.0] x y
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        lappend anchored $inst
    }
    puts [format "global: %3d pin registers in %d rows at y %.1f" [llength $registers] [llength $row_ends] $edge_y]
}

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density 0.60
global_placement -density $place_density -timing_driven

# The anchored cells are legalized with the rest.
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage global
