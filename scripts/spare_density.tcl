# ------------------------------------------------------------------
# spare_density.tcl
# Cell density and spare groups of each unit's region
# ------------------------------------------------------------------
# openroad -no_init -exit scripts/spare_density.tcl, from the repository
# root, with DENSITY_DB naming a placed database that holds the groups.

source flow/settings.tcl
source flow/spares.tcl

set database [ord::get_db]
odb::read_db $database $::env(DENSITY_DB)
set block [$database getChip]
if {$block eq "NULL"} {
    error "spare_density: $::env(DENSITY_DB) holds no design"
}
set block [$block getBlock]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [spare_grid [expr {[$core dx] / double($unit)}] [expr {[$core dy] / double($unit)}]] columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]

proc tile_of {x y} {
    global core pitch_x pitch_y columns rows
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $pitch_x)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $pitch_y)))}]
    return [list $row $column]
}

# Cells of each tile by unit, groups by the tile they stand in
set cells [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill* [$master getName]]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set tile [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^spare_(r\d+c\d+)_} $name -> group]} {
        dict set groups $group $tile
        continue
    }
    set owner [lindex [split $name /] 0]
    if {![string match u_* $owner]} {
        set owner top
    }
    dict incr cells $tile,$owner
}
if {![dict size $groups]} {
    error "spare_density: $::env(DENSITY_DB) holds no spare group"
}

# Row area of each tile, in um2
set row_area [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {max([$box xMin], [$core xMin] + $column * $pitch_x)}]
        set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $pitch_x)}]
        if {$x1 > $x0} {
            set tile [list [lindex [tile_of $x0 $y] 0] $column]
            dict set row_area $tile [expr {[dict exists $row_area $tile] ? [dict get $row_area $tile] : 0.0}]
            dict set row_area $tile [expr {[dict get $row_area $tile] + ($x1 - $x0) * [$box dy] / double($unit * $unit)}]
        }
    }
}

# A unit's region is the tiles where it holds most of the cells.
set regions [dict create]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile [list $row $column]
        set best ""
        set total 0
        dict for {key count} $cells {
            lassign [split $key ,] key_tile owner
            if {$key_tile ne $tile} continue
            incr total $count
            if {$best eq "" || $count > [dict get $cells $tile,$best]} {
                set best $owner
            }
        }
        if {$best eq ""} continue
        dict lappend regions $best [list $tile $total]
    }
}

puts [format "%-12s %5s %10s %7s %9s %6s %9s" Unit Tiles "Rows mm2" Cells "Per mm2" Groups "Per group"]
dict for {owner tiles} $regions {
    set area 0.0
    set count 0
    set held 0
    foreach entry $tiles {
        lassign $entry tile total
        if {[dict exists $row_area $tile]} {
            set area [expr {$area + [dict get $row_area $tile]}]
        }
        incr count $total
        dict for {group group_tile} $groups {
            if {$group_tile eq $tile} {
                incr held
            }
        }
    }
    set per_group [expr {$held ? [format %.0f [expr {double($count) / $held}]] : "-"}]
    puts [format "%-12s %5d %10.3f %7d %9.0f %6d %9s" $owner [llength $tiles] [expr {$area / 1e6}] $count \
              [expr {$area > 0 ? $count / ($area / 1e6) : 0}] $held $per_group]
}
puts "spare_density: [dict size $groups] groups on a $columns x $rows grid"
