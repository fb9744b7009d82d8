# ------------------------------------------------------------------
# unknown_cell.tcl
# Bad case: a delay cell in front of one register clock pin
# ------------------------------------------------------------------
# Sourced by scripts/tree_power.tcl on the loaded database; nothing is
# written back. The report must name the cell as unclassified and fail.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set moved ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set delay [odb::dbInst_create $block $master clkcase_delay]
    set output [odb::dbNet_create $block clkcase_delay_net]
    $output setSigType CLOCK
    set box [$inst getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    $clock_pin disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $clock_pin connect $output
    set moved [$inst getName]
    break
}
if {$moved eq ""} {
    error "unknown_cell: no register with a clock pin"
}
puts "unknown_cell: clkcase_delay put in front of $moved/CLK"
