# ------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only changes
# ------------------------------------------------------------------

# ---------------------------------------------------------------
# Group contents
# ---------------------------------------------------------------
# Kind of a spare master: sg13g2_nand2_1 gives nand2
proc spare_kind {master_name} {
    return [regsub {_\d+$} [string range $master_name 7 end] {}]
}

proc spare_masters {} {
    global spare_mix
    set masters {}
    foreach {name count} $spare_mix {
        for {set i 0} {$i < $count} {incr i} {
            lappend masters $name
        }
    }
    return $masters
}

# Input pins of a master, clock and reset pins included
proc spare_inputs {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

proc spare_tie_count {} {
    global spare_tie_fanout
    set db [ord::get_db]
    set inputs 0
    foreach name [spare_masters] {
        incr inputs [llength [spare_inputs [$db findMaster $name]]]
    }
    return [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
}

proc spare_group_area {} {
    global spare_tie_cell
    set db [ord::get_db]
    set area 0.0
    foreach name [concat [spare_masters] [lrepeat [spare_tie_count] $spare_tie_cell]] {
        set master [$db findMaster $name]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Columns and rows of the group grid over a core of the given size
proc spare_grid {core_width core_height} {
    global spare_pitch
    return [list [expr {max(1, round($core_width / $spare_pitch))}] \
                 [expr {max(1, round($core_height / $spare_pitch))}]]
}

# ---------------------------------------------------------------
# Standard-cell area
# ---------------------------------------------------------------
# Spans of each row, as row yMin to a list of {x0 x1}, less macros with
# their halos, placement blockages and the keep-out
proc subtract_span {spans low high} {
    set result {}
    foreach span $spans {
        lassign $span x0 x1
        if {$high <= $x0 || $low >= $x1} {
            lappend result $span
            continue
        }
        if {$low > $x0} {
            lappend result [list $x0 $low]
        }
        if {$high < $x1} {
            lappend result [list $high $x1]
        }
    }
    return $result
}

proc free_row_spans {} {
    global macro_halo keepout_size
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set halo [dbu $macro_halo]

    set cuts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend cuts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend cuts [list [expr {[$core xMax] - [dbu $keepout_size]}] [$die yMin] \
                       [$die xMax] [expr {[$core yMin] + [dbu $keepout_size]}]]

    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set row_spans [list [list [$box xMin] [$box xMax]]]
        foreach cut $cuts {
            lassign $cut x0 y0 x1 y1
            if {$y1 > $y && $y0 < [$box yMax]} {
                set row_spans [subtract_span $row_spans $x0 $x1]
            }
        }
        dict lappend spans $y {*}$row_spans
    }
    return $spans
}

proc row_orients {} {
    set orients [dict create]
    foreach row [[ord::get_db_block] getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    return $orients
}

# Spans of width at least wanted shared by every row in ys
proc common_spans {spans ys wanted} {
    set common {{-1e18 1e18}}
    foreach y $ys {
        if {![dict exists $spans $y]} {
            return {}
        }
        set next {}
        foreach a $common {
            foreach b [dict get $spans $y] {
                set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
                set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
                if {$x1 > $x0} {
                    lappend next [list $x0 $x1]
                }
            }
        }
        set common $next
    }
    set wide {}
    foreach span $common {
        if {[lindex $span 1] - [lindex $span 0] >= $wanted} {
            lappend wide $span
        }
    }
    return $wide
}

# ---------------------------------------------------------------
# Group layout
# ---------------------------------------------------------------
# Cells go into three rows, widest first, each into the row that is
# least filled so far. Returns the row width and, for each cell, its
# kind, index, master, row (-1, 0, 1) and offset from the left edge.
proc spare_layout {} {
    global spare_tie_cell
    set db [ord::get_db]
    set names [concat [spare_masters] [lrepeat [spare_tie_count] $spare_tie_cell]]
    set sized {}
    foreach name $names {
        lappend sized [list $name [[$db findMaster $name] getWidth]]
    }
    set filled {0 0 0}
    set counts [dict create]
    set cells {}
    foreach entry [lsort -integer -decreasing -index 1 $sized] {
        lassign $entry name width
        set row 0
        for {set r 1} {$r < 3} {incr r} {
            if {[lindex $filled $r] < [lindex $filled $row]} {
                set row $r
            }
        }
        set kind [spare_kind $name]
        dict incr counts $kind
        lappend cells [list $kind [expr {[dict get $counts $kind] - 1}] $name [expr {$row - 1}] [lindex $filled $row]]
        lset filled $row [expr {[lindex $filled $row] + $width}]
    }
    return [list [tcl::mathfunc::max {*}$filled] $cells]
}

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
# Each grid point that falls outside the standard-cell area moves to the
# nearest place where the whole group fits in three rows. Points are
# taken by the distance they moved, and one that lands within half a
# pitch of a point already taken is dropped.
proc spare_points {row_width} {
    global row_height site_width
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set spans [free_row_spans]
    set step [dbu $row_height]
    set margin [dbu [expr {2 * $site_width}]]
    set needed [expr {$row_width + 2 * $margin}]
    lassign [spare_grid [um [$core dx]] [um [$core dy]]] columns rows
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $rows}]

    set fits [dict create]
    foreach y [dict keys $spans] {
        set shared [common_spans $spans [list [expr {$y - $step}] $y [expr {$y + $step}]] $needed]
        if {[llength $shared]} {
            dict set fits $y $shared
        }
    }

    set candidates {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set gx [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
            set gy [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
            set best {}
            dict for {y shared} $fits {
                set dy [expr {abs($y + $step / 2 - $gy)}]
                if {[llength $best] && $dy >= [lindex $best 0]} continue
                foreach span $shared {
                    lassign $span x0 x1
                    set x [expr {min(max($gx, $x0 + $needed / 2.0), $x1 - $needed / 2.0)}]
                    set distance [expr {abs($x - $gx) + $dy}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y]
                    }
                }
            }
            if {[llength $best]} {
                lappend candidates [list [lindex $best 0] [lindex $best 1] [lindex $best 2] \
                                        [format r%02dc%02d $row $column]]
            }
        }
    }

    set spacing [expr {min($pitch_x, $pitch_y) / 2}]
    set points {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate moved x y name
        set near 0
        foreach point $points {
            if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) < $spacing} {
                set near 1
                break
            }
        }
        if {$near} {
            continue
        }
        lappend points [list $x $y $name $moved]
    }
    puts [format "spares: grid %d x %d, pitch %.1f x %.1f um, %d points, %d dropped" \
              $columns $rows [um $pitch_x] [um $pitch_y] [llength $points] \
              [expr {$columns * $rows - [llength $points]}]]
    return $points
}

# Groups are placed at their points and left to the legalizer, which
# runs next; fix_spares then holds them where it put them.
proc place_spares {} {
    global site_width row_height spare_tie_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set site [dbu $site_width]
    set step [dbu $row_height]
    set orients [row_orients]
    lassign [spare_layout] row_width cells
    set power [$block findNet VDD]
    set ground [$block findNet VSS]

    set groups 0
    foreach point [lsort -index 2 [spare_points $row_width]] {
        lassign $point x y group
        set left [expr {[$core xMin] + round(($x - $row_width / 2.0 - [$core xMin]) / $site) * $site}]
        set insts {}
        set ties {}
        foreach cell $cells {
            lassign $cell kind index master_name row offset
            set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_${kind}_$index]
            set cell_y [expr {$y + $row * $step}]
            $inst setOrient [dict get $orients $cell_y]
            $inst setLocation [expr {$left + $offset}] $cell_y
            $inst setPlacementStatus PLACED
            if {[string match sg13g2_tie* $master_name]} {
                lappend ties $inst
            } else {
                lappend insts $inst
            }
        }

        # Inputs are tied in the order of the cells, eight to a tie cell.
        set nets {}
        foreach tie $ties {
            set net [odb::dbNet_create $block spare_${group}_tie_[llength $nets]]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            lappend nets $net
        }
        set count 0
        foreach inst $insts {
            foreach pin [spare_inputs [$inst getMaster]] {
                [$inst findITerm $pin] connect [lindex $nets [expr {$count / $spare_tie_fanout}]]
                incr count
            }
        }

        # Supply pins are joined here, since global_connect skips a
        # dont-touch instance (ODB-0383). The flops and the clock gate,
        # sequential cells in the database, stay free until the clock
        # trees are built.
        foreach inst [concat $insts $ties] {
            foreach iterm [$inst getITerms] {
                switch [[$iterm getMTerm] getSigType] {
                    POWER  { $iterm connect $power }
                    GROUND { $iterm connect $ground }
                }
            }
        }
        foreach net $nets {
            $net setDoNotTouch 1
        }
        foreach inst [concat $insts $ties] {
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        incr groups
    }
    puts "spares: $groups groups of [llength $cells] cells"
}

proc spare_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc fix_spares {} {
    foreach inst [spare_insts] {
        $inst setPlacementStatus FIRM
    }
}
