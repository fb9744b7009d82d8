# ------------------------------------------------------------------
# mixed_net.tcl
# Bad case: one register on a mixed tree net
# ------------------------------------------------------------------
# Sourced by scripts/clock_report.tcl on the loaded database; nothing is
# written back. The routed wires are dropped, so that placement
# estimates time the altered tree. The report must count one mixed net.

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# First register whose leaf buffer hangs below another tree buffer
set moved ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set leaf [driver_inst [$clock_pin getNet]]
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set upper [[$leaf findITerm A] getNet]
    set parent [driver_inst $upper]
    if {$parent eq "NULL" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} continue
    $clock_pin disconnect
    $clock_pin connect $upper
    set moved [$inst getName]
    break
}
if {$moved eq ""} {
    error "mixed_net: no register below two tree buffers"
}
puts "mixed_net: $moved moved onto [$upper getName]"
