# ------------------------------------------------------------------
# power_sources.tcl
# Supply feed points where chip straps cross
# ------------------------------------------------------------------
# openroad -exit scripts/power_sources.tcl, from the repository root.
# Reads SOURCES_DB (default FLOW_OUT/final.odb) and writes the [power]
# table of the sign-off configuration to SOURCES_OUT, or to stdout.
#
# The chip's straps are placed as flow/settings.tcl assumes, VDD and
# VSS in turn, so each net repeats at twice the strap pitch. Each feed
# point is the centre of a crossing with a TopMetal1 pin of its net.

source flow/settings.tcl
set chip_pitch  [expr {2 * $chip_strap_pitch}]
set chip_offset $chip_strap_offset

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/rlm"}]
set database [expr {[info exists ::env(SOURCES_DB)] ? $::env(SOURCES_DB) : "$flow_out/final.odb"}]
if {![file exists $database]} {
    puts "SOURCES FAIL: no database $database"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $scale}]
set die_y1 [expr {double([$die yMax]) / $scale}]

# ---------------------------------------------------------------
# Block pins on TopMetal1
# ---------------------------------------------------------------
proc pin_boxes {net_name} {
    set boxes {}
    set bterm [[ord::get_db_block] findBTerm $net_name]
    if {$bterm eq "NULL"} {
        return $boxes
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
set lines {}
lappend lines "\[power\]"
foreach net_name {VDD VSS} first [list $chip_offset [expr {$chip_offset + $chip_pitch / 2}]] {
    set boxes [pin_boxes $net_name]
    if {![llength $boxes]} {
        puts "SOURCES FAIL: $net_name has no TopMetal1 pin in $database"
        exit 1
    }
    set points {}
    foreach box [lsort -integer -index 0 $boxes] {
        lassign $box x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0 / $scale}]
        for {set y $first} {$y < $die_y1} {set y [expr {$y + $chip_pitch}]} {
            set point [format {["TopMetal1", %.3f, %.3f]} $x $y]
            if {$y * $scale >= $y0 && $y * $scale <= $y1 && $point ni $points} {
                lappend points $point
            }
        }
    }
    if {![llength $points]} {
        puts "SOURCES FAIL: no chip strap crosses a $net_name pin"
        exit 1
    }
    lappend lines "sources.$net_name = \["
    foreach point [lrange $points 0 end-1] {
        lappend lines "    $point,"
    }
    lappend lines "    [lindex $points end]"
    lappend lines "\]"
    puts "power_sources: $net_name [llength $boxes] pins, [llength $points] feed points"
}

if {[info exists ::env(SOURCES_OUT)]} {
    set output [open $::env(SOURCES_OUT) w]
    puts $output [join $lines "\n"]
    close $output
} else {
    puts [join $lines "\n"]
}
