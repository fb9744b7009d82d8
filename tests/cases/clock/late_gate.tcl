# ------------------------------------------------------------------
# late_gate.tcl
# Bad case: twelve pads behind one functional gate
# ------------------------------------------------------------------
# Sourced by scripts/clock_report.tcl on the loaded database; nothing is
# written back. The routed wires are dropped, so that placement
# estimates time the altered tree. The gated flops then come about
# 1.5 ns late, and the report must fail their domain.

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set gate NULL
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [regexp {(^|[/.])u_gate_} [$inst getName]]} {
        set gate $inst
        break
    }
}
if {$gate eq "NULL"} {
    error "late_gate: no functional gate in the database"
}

set master [[ord::get_db] findMaster sg13g2_buf_1]
set box [$gate getBBox]
set output [[$gate findITerm GCLK] getNet]
set loads {}
foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
for {set k 0} {$k < 12} {incr k} {
    set pad [odb::dbInst_create $block $master clkcase_late_$k]
    set net [odb::dbNet_create $block clkcase_late_net_$k]
    $net setSigType CLOCK
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$pad findITerm A] connect $output
    [$pad findITerm X] connect $net
    set loads [list [$pad findITerm A]]
    set output [[$gate findITerm GCLK] getNet]
}
puts "late_gate: 12 pads behind [$gate getName]"
