# ------------------------------------------------------------------
# extract.tcl
# Slow and fast corner SPEF of a routed rlm database
# ------------------------------------------------------------------
# Runs in a session of its own: extraction rewrites the router's patches
# in the loaded wires, and the detailed router then stops on them
# (DRT-1010). EXTRACT_DB names the database, EXTRACT_SPEF the path stem.
# The run fails when a net with a driver and a load has no parasitics.

source flow/common.tcl
read_db $::env(EXTRACT_DB)

# A case of tests/cases/eco may alter the loaded design first.
if {[info exists ::env(EXTRACT_CASE)] && $::env(EXTRACT_CASE) ne ""} {
    puts "extract: case $::env(EXTRACT_CASE)"
    source $::env(EXTRACT_CASE)
}

# One nominal model: the slow corner's capacitance is scaled up by 12 %
# and the fast corner's down by 12 %, as for the hand-off SPEF. Each
# adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -corner 0
foreach corner {slow fast} factor {1.12 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $::env(EXTRACT_SPEF)_$corner.spef
}

# Every net with a driver and a load must have come out with parasitics.
set missing {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        } else {
            incr drivers
        }
    }
    if {$drivers && $loads && [$net getRSegCount] == 0} {
        lappend missing [$net getName]
    }
}
if {[llength $missing]} {
    puts "extract: [llength $missing] loaded nets have no parasitics: [lrange $missing 0 9]"
    exit 1
}
puts "extract: every loaded net has parasitics"
