# ------------------------------------------------------------------
# spare_on_chain.tcl
# Bad case: a spare flop stitched into scan chain 0
# ------------------------------------------------------------------
# Sourced by scripts/check_floorplan.tcl on the loaded design; nothing
# is written back. The spare takes the first flop's place after the
# scan_si[0] buffer: its SCD leaves its tie net for the chain, and its
# Q feeds the flop that the buffer drove.

set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
    if {[string match spare_*_sdfrbpq_0 [$inst getName]]} {
        set spare $inst
        break
    }
}
# The first SCD, past any buffers that repair put after the port's
set chain_net [[[$block findInst scan_si_buffer_0] findITerm X] getNet]
set first ""
while {$first eq ""} {
    set next ""
    foreach iterm [$chain_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set first $iterm
        } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$first eq ""} {
        set chain_net $next
    }
}

# Tie nets are dont-touch in the database (ODB-0373 on a change).
set tie_net [[$spare findITerm SCD] getNet]
$tie_net setDoNotTouch 0
$spare setDoNotTouch 0
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $chain_net
set spare_net [odb::dbNet_create $block spare_case_net]
[$spare findITerm Q] connect $spare_net
$first disconnect
$first connect $spare_net
