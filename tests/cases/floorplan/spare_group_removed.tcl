# ------------------------------------------------------------------
# spare_group_removed.tcl
# Bad case: the spare group nearest the north-west corner removed
# ------------------------------------------------------------------
# Sourced by scripts/check_floorplan.tcl on the loaded design; nothing
# is written back. The corner's rows are then farther than the limit
# from every group.

set block [ord::get_db_block]
set core [$block getCoreArea]
set nearest ""
set best 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(r\d+c\d+)_} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$core xMin]) + abs([$core yMax] - $y)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $group
        set best $distance
    }
}
puts "spare_group_removed: group $nearest"

# The database refuses to destroy a dont-touch cell, or one on a
# dont-touch net (ODB-0372).
set nets {}
foreach net [$block getNets] {
    if {[string match "spare_${nearest}_*" [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
foreach inst [$block getInsts] {
    if {[string match "spare_${nearest}_*" [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}
