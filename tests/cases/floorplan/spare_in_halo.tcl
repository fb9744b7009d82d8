# ------------------------------------------------------------------
# spare_in_halo.tcl
# Bad case: a spare inverter moved into a macro halo
# ------------------------------------------------------------------
# Sourced by scripts/check_floorplan.tcl on the loaded design; nothing
# is written back. The inverter of the first group goes 5 um below
# u_coef_ram, inside its 10 um halo, and stays fixed.

set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
    if {[string match spare_*_inv_0 [$inst getName]]} {
        set spare $inst
        break
    }
}
set box [[find_macro u_coef_ram] getBBox]
$spare setPlacementStatus PLACED
$spare setLocation [expr {[$box xMin] + [dbu 100.0]}] [expr {[$box yMin] - [dbu 5.0] - [[$spare getMaster] getHeight]}]
$spare setPlacementStatus FIRM
