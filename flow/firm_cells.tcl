# ------------------------------------------------------------------
# firm_cells.tcl
# Fixed cells that repair left overlapping
# ------------------------------------------------------------------

# Synchronizer stages stand FIRM beside each other and beside FIRM
# spares, and the legalizer never moves a FIRM cell. When repair sizes
# up such a stage it overlaps its neighbour and check_placement stops
# (run 29: u_regs/u_rx_agent/u_request_sync/q, sdfrbpq_1 to sdfrbpq_2,
# into a spare xnor2). Each overlapping FIRM cell other than a spare is
# handed to the legalizer, and the caller fixes the returned cells again
# after detailed_placement.
proc release_firm_overlaps {} {
    set firm {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend firm [list [$box yMin] [$box xMin] [$box xMax] $inst]
    }

    set released {}
    set previous {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $firm]] {
        lassign $entry y x0 x1 inst
        if {$previous ne ""} {
            lassign $previous previous_y previous_x0 previous_x1 previous_inst
            if {$y == $previous_y && $x0 < $previous_x1} {
                foreach cell [list $previous_inst $inst] {
                    if {![string match spare_* [$cell getName]] && $cell ni $released} {
                        lappend released $cell
                    }
                }
            }
        }
        set previous $entry
    }

    foreach inst $released {
        puts "firm_cells: [$inst getName] ([[$inst getMaster] getName]) overlaps a fixed neighbour, legalized"
        $inst setPlacementStatus PLACED
    }
    return $released
}
