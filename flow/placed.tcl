# ------------------------------------------------------------------
# placed.tcl
# Design repair and detailed placement of rlm
# ------------------------------------------------------------------

source flow/common.tcl
open_stage stitch
set_routing
set_repair_rules
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Synchronizer stages
# ---------------------------------------------------------------
# The net from each first stage to its second stage is dont-touch in
# the database, so that no later repair or ECO buffers it. Left to the
# placer, u_ingest/u_cfg_req_sync had its stages 348 um apart and the
# ECO put a slew buffer between those of u_regs/u_cfg_ack_sync (run 14).
set sync_pairs {}
foreach first [sync_first_stages] {
    if {![[$first getMaster] isSequential]} continue
    set net [[$first findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set second [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![[$second getMaster] isSequential]} {
        error "placed: [$first getName] drives [llength $loads] pins, not a second stage alone"
    }
    $net setDoNotTouch 1

    # The clock controllers' stages are fixed side by side already.
    if {[$first getPlacementStatus] eq "PLACED" && [$second getPlacementStatus] eq "PLACED"} {
        lappend sync_pairs [list $first $second]
    }
}
puts "placed: [llength $sync_pairs] synchronizer bits to join"

# The first stage goes into the second stage's row, on the side of its
# D pin, where the placer put the second near its loads. One site is
# left between them, because sizing either flop up widens it by a site
# toward the other at most, and both end up fixed.
proc join_stages {pairs} {
    global site_width
    foreach pair $pairs {
        lassign $pair first second
        set box [$second getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dbu [lindex [iterm_location [$second findITerm D]] 0]] < $middle} {
            set x [expr {[$box xMin] - [[$first getMaster] getWidth] - [dbu $site_width]}]
        } else {
            set x [expr {[$box xMax] + [dbu $site_width]}]
        }
        $first setOrient [$second getOrient]
        $first setLocation $x [$box yMin]
    }
}

proc stage_distance {pair} {
    lassign $pair first second
    set a [$first getBBox]
    set b [$second getBBox]
    return [um [expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax])
                       + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2.0}]]
}

join_stages $sync_pairs

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# The margins leave room for routed wires, which run longer than the
# placement estimate at the SRAM pin edges.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Setup only: hold waits for the clock trees, which move every
# launch and capture edge.
repair_timing -setup -setup_margin 0

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Placed after repair, so that no repair sizes or buffers them, and
# fixed once legalized.
source flow/spares.tcl
place_spares

detailed_placement
fix_spares

# ---------------------------------------------------------------
# Synchronizer stages, legalized
# ---------------------------------------------------------------
# Each second stage is fixed where it was legalized. Its first stage is
# fixed in the first free place of six: beside it in its row, or at the
# same x one row above or below, on the side of its D pin and then on
# the other side. Free means inside a row and clear of blockages and
# fixed cells, the spare groups among them; the legalizer then moves
# the cells that the stage overlaps. A stage with no free place is left
# to the legalizer at the first.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED NONE UNPLACED}} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
set rows {}
foreach row [$block getRows] {
    lappend rows [list [$row getBBox] [$row getOrient]]
}

proc free_place {x y width height} {
    global obstacles rows
    set inside 0
    foreach entry $rows {
        set row [lindex $entry 0]
        if {[$row yMin] == $y && [$row xMin] <= $x && [$row xMax] >= $x + $width} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    foreach obstacle $obstacles {
        if {[$obstacle xMax] > $x && [$obstacle xMin] < $x + $width &&
            [$obstacle yMax] > $y && [$obstacle yMin] < $y + $height} {
            return 0
        }
    }
    return 1
}

proc row_orient {y} {
    global rows
    foreach entry $rows {
        if {[[lindex $entry 0] yMin] == $y} {
            return [lindex $entry 1]
        }
    }
    return ""
}

foreach pair $sync_pairs {
    [lindex $pair 1] setPlacementStatus FIRM
    lappend obstacles [[lindex $pair 1] getBBox]
}
join_stages $sync_pairs

set held {0 0 0}
set row_step [dbu $row_height]
set mirrored {R0 MY MX R180 MY R0 R180 MX}
foreach pair $sync_pairs {
    lassign $pair first second
    set box [$first getBBox]
    set x [$box xMin]
    set y0 [$box yMin]
    set width [$box getDX]
    set height [$box getDY]
    set flip [expr {[$second getOrient] in {MY R180}}]
    set other [$second getBBox]
    if {$x < [$other xMin]} {
        set x_other [expr {[$other xMax] + [dbu $site_width]}]
    } else {
        set x_other [expr {[$other xMin] - $width - [dbu $site_width]}]
    }
    set choice 0
    foreach {x y} [list $x $y0 $x [expr {$y0 + $row_step}] $x [expr {$y0 - $row_step}] \
                       $x_other $y0 $x_other [expr {$y0 + $row_step}] $x_other [expr {$y0 - $row_step}]] {
        if {[free_place $x $y $width $height]} {
            set orient [row_orient $y]
            if {$flip} {
                set orient [dict get $mirrored $orient]
            }
            $first setOrient $orient
            $first setLocation $x $y
            $first setPlacementStatus FIRM
            lappend obstacles [$first getBBox]
            lset held [expr {$choice % 3}] [expr {[lindex $held [expr {$choice % 3}]] + 1}]
            break
        }
        incr choice
    }
}
puts [format "placed: %d first stages fixed beside their second stages, %d a row above, %d a row below, %d left to the legalizer" \
          {*}$held [expr {[llength $sync_pairs] - [tcl::mathop::+ {*}$held]}]]

detailed_placement
foreach pair $sync_pairs {
    [lindex $pair 0] setPlacementStatus FIRM
}

set largest 0.0
foreach pair $sync_pairs {
    if {[stage_distance $pair] > $largest} {
        set largest [stage_distance $pair]
        set largest_name [[lindex $pair 0] getName]
    }
}
puts [format "placed: synchronizer stages %.2f um apart at most (%s)" $largest $largest_name]

optimize_mirroring
check_placement -verbose

# Supply pins of the cells that placement, stitching, repair and the
# spares added
global_connect

save_stage placed
write_def $flow_out/placed.def
