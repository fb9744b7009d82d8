# ------------------------------------------------------------------
# rotated_macro.tcl
# Bad case: one SRAM turned by 180 degrees
# ------------------------------------------------------------------
# Sourced by scripts/check_floorplan.tcl on the loaded placed design;
# nothing is written back. The check must refuse the R180 macro.

set macro [find_macro u_coef_ram]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation $x $y
$macro setPlacementStatus FIRM
