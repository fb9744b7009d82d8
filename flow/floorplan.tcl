# ------------------------------------------------------------------
# floorplan.tcl
# Core outline and keep-out of rlm
# ------------------------------------------------------------------

source flow/common.tcl
file mkdir $flow_out/reports

read_views
read_verilog $flow_out/synth.v
link_design rlm
read_constraints

# Synthesis buffers and tie cells
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# ---------------------------------------------------------------
# Outline from the synthesized area
# ---------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The spare groups count as cells. Their number follows from the core
# through the group grid, so the core is sized again until the grid
# stops changing. Every grid point is counted, although the placed
# design drops those that macros cover, so the area is an upper bound.
source flow/spares.tcl
set group_area [spare_group_area]
set keepout_area [expr {$keepout_size * $keepout_size}]
set spare_area 0.0
for {set pass 1} {$pass <= 10} {incr pass} {
    set used [expr {$cell_area + $spare_area + $macro_area}]
    set core_area [expr {$used / $core_utilization + $keepout_area}]
    set core_height [expr {ceil(sqrt($core_area / $core_aspect_ratio) / $row_height) * $row_height}]
    set core_width  [expr {ceil($core_height * $core_aspect_ratio / $site_width) * $site_width}]
    lassign [spare_grid $core_width $core_height] columns rows
    set next [expr {$columns * $rows * $group_area}]
    if {$next == $spare_area} break
    set spare_area $next
}
set utilization [expr {$used / ($core_width * $core_height - $keepout_area)}]

puts [format "floorplan: cell area      %10.1f um2" $cell_area]
puts [format "floorplan: spare area     %10.1f um2, %d x %d groups of %.1f um2" \
    $spare_area $columns $rows $group_area]
puts [format "floorplan: macro area     %10.1f um2" $macro_area]
puts [format "floorplan: core           %8.2f x %8.2f um" $core_width $core_height]
puts [format "floorplan: core area      %10.1f um2, %.0f um2 less the keep-out" \
    [expr {$core_width * $core_height}] [expr {$core_width * $core_height - $keepout_area}]]
puts [format "floorplan: utilization    %6.2f %%" [expr {100.0 * $utilization}]]

# Margins on the site and row grid
lassign $core_margin margin_x margin_y
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# ---------------------------------------------------------------
# Keep-out at the south-east corner
# ---------------------------------------------------------------
# No cell and no metal on any layer. The obstructions reach the die
# edge, so that the margin beside the corner stays empty too, and the
# rows are cut short over it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keepout_x [dbu [expr {$margin_x + $core_width - $keepout_size}]]
set keepout_y [dbu [expr {$margin_y + $keepout_size}]]
set die_x [dbu $die_width]
foreach layer $all_metal_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x 0 $die_x $keepout_y
}

# Cells stay one row clear of the keep-out, because the rail on the
# row edge next to it is cut with the grid.
set rows_clear [expr {ceil($keepout_size / $row_height) + 1}]
set blockage_y [dbu [expr {$margin_y + $rows_clear * $row_height}]]
odb::dbBlockage_create $block $keepout_x 0 $die_x $blockage_y

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $blockage_y && [$box xMax] > $keepout_x} {
        set sites [expr {($keepout_x - [$box xMin]) / [dbu $site_width]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set site [$row getSite]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [dbu $site_width]
    }
}

set figures [open $flow_out/reports/floorplan.txt w]
puts $figures [format "cell_area %.1f spare_area %.1f macro_area %.1f core_width %.2f core_height %.2f utilization %.4f" \
    $cell_area $spare_area $macro_area $core_width $core_height $utilization]
close $figures

save_stage floorplan
