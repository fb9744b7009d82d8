# ------------------------------------------------------------------
# macros.tcl
# SRAM rows of rlm
# ------------------------------------------------------------------
# Every macro has its pins on the bottom edge of its LEF. A row that
# faces north is placed FS (MX), a row that faces south N (R0).

source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc width_of {wrapper} {
    return [um [[[find_macro $wrapper] getMaster] getWidth]]
}

proc height_of {wrapper} {
    return [um [[[find_macro $wrapper] getMaster] getHeight]]
}

proc row_height_of {wrappers} {
    set height 0.0
    foreach wrapper $wrappers {
        if {$wrapper ne "|"} {
            set height [expr {max($height, [height_of $wrapper])}]
        }
    }
    return $height
}

# Snapped to the site and row grid of the core
proc place {wrapper x y orient} {
    global core_x0 core_y0 site_width row_height
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "macros: %-12s %-34s %4s at %8.2f %8.2f" $wrapper [[$inst getMaster] getName] $orient $x $y]
    return [expr {$x + [width_of $wrapper]}]
}

# ---------------------------------------------------------------
# South row, pins up toward band A
# ---------------------------------------------------------------
# The crossing buffer sits in the south-west corner below ingest. The
# accumulator ends one channel west of the keep-out, and the south
# ports come in through the gap between the two.
lassign $south_row west_macro east_macro
set south_west_end [place $west_macro $core_x0 $core_y0 MX]
set east_x [expr {$core_x1 - $keepout_size - $macro_channel - [width_of $east_macro]}]
set east_x [expr {$core_x0 + floor(($east_x - $core_x0) / $site_width) * $site_width}]
place $east_macro $east_x $core_y0 MX
set south_gap [expr {$east_x - $south_west_end}]
puts [format "macros: south port gap %.2f um" $south_gap]
if {$south_gap < 2 * $macro_channel} {
    error "macros: the south row leaves only [format %.1f $south_gap] um for the south ports"
}

# ---------------------------------------------------------------
# Middle rows, back to back
# ---------------------------------------------------------------
# The lower row faces band A (pins down), the upper row band B (pins
# up). Band A takes its share of the height that the rows leave free.
set south_height [row_height_of $south_row]
set lower_height [row_height_of $middle_lower_row]
set upper_height [row_height_of $middle_upper_row]
set free_height [expr {$core_y1 - $core_y0 - $south_height - $lower_height - $upper_height}]
set lower_y [expr {$core_y0 + $south_height + $band_a_share * $free_height}]
set lower_y [expr {$core_y0 + round(($lower_y - $core_y0) / $row_height) * $row_height}]
set upper_y [expr {$lower_y + $lower_height}]
puts [format "macros: band A %.1f um high, band B %.1f um" \
    [expr {$lower_y - $core_y0 - $south_height}] \
    [expr {$core_y1 - $upper_y - $upper_height}]]

# West groups from the west edge, east groups from the east edge, one
# channel apart; the opening between them carries the nets and the
# clock trunk from band A to band B.
set gap_west {}
set gap_east {}
foreach {row y orient} [list $middle_lower_row $lower_y R0 $middle_upper_row $upper_y MX] {
    set split [lsearch $row |]
    set x [expr {$core_x0 + $macro_channel}]
    foreach wrapper [lrange $row 0 [expr {$split - 1}]] {
        set x [expr {[place $wrapper $x $y $orient] + $macro_channel}]
    }
    lappend gap_west [expr {$x - $macro_channel}]
    set x [expr {$core_x1 - $macro_channel}]
    foreach wrapper [lreverse [lrange $row [expr {$split + 1}] end]] {
        set x [expr {$x - [width_of $wrapper]}]
        set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
        place $wrapper $x $y $orient
        set x [expr {$x - $macro_channel}]
    }
    lappend gap_east [expr {$x + $macro_channel}]
}
set gap_x0 [tcl::mathfunc::max {*}$gap_west]
set gap_x1 [tcl::mathfunc::min {*}$gap_east]
puts [format "macros: middle gap %.2f um, from %.2f to %.2f" [expr {$gap_x1 - $gap_x0}] $gap_x0 $gap_x1]
if {$gap_x1 - $gap_x0 < $middle_gap_min} {
    error "macros: the middle gap is narrower than $middle_gap_min um"
}

# ---------------------------------------------------------------
# Halos
# ---------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [dbu $macro_halo]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}

# Rows end at the halos. The grid's Metal1 rails follow the rows, and
# across a macro they short to its own Metal1 (found by LVS, run 4).
# Rows narrower than 60 um, in the channels between macros and beside
# the core's edge, are dropped: no TopMetal1 strap of each net is sure
# to cross them (pitch 50.4 um, width 5 um), which leaves their rails
# unfed (PDN-0179).
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 60

save_stage macros
