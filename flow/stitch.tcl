# ------------------------------------------------------------------
# stitch.tcl
# Scan chain stitching of rlm by location
# ------------------------------------------------------------------
# Each chain stays inside one clock domain, so that shift needs no
# lockup latch. The chains of a domain take equal vertical strips of
# its flops; each runs up the west half of its strip and down the east
# half, from scan_si[i] to scan_so[i] on the south edge. Each scan port
# meets its chain through a buffer at the pin.

source flow/common.tcl
open_stage global

set block [ord::get_db_block]

# ---------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------
# With the test ports held functional, every register sees one clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_se]
set domains {dsp dsp_clk rx rx_clk apb apb_clk}
set total 0
dict for {domain clock} $domains {
    set flops($domain) {}
    foreach cell [all_registers -edge_triggered -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops($domain) $inst
        }
    }
    incr total [llength $flops($domain)]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_se]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$total != $scan_flops} {
    error "stitch: $total of $scan_flops scan flops fall into one clock domain each"
}

# ---------------------------------------------------------------
# Chains per domain, by flop count
# ---------------------------------------------------------------
# One chain each at least, the rest by largest remainder.
set assigned 0
set remainders {}
dict for {domain clock} $domains {
    set exact [expr {double($scan_chain_count - 3) * [llength $flops($domain)] / $total}]
    set chains($domain) [expr {1 + int($exact)}]
    incr assigned $chains($domain)
    lappend remainders [list $domain [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$assigned == $scan_chain_count} break
    incr chains([lindex $entry 0])
    incr assigned
}

# ---------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of 20 um, each crossed the other way from the one before
proc snake {insts direction} {
    set band [dbu 20.0]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        set key [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A chain ends on a flop with a real reset, so that scan_so is known
# once the reset is asserted; the flop nearest the end is moved there.
proc end_on_reset {order} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {[has_reset [lindex $order $i]]} {
            return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        }
    }
    error "stitch: no flop with a reset in a chain of [llength $order]"
}

set chain_list {}
dict for {domain clock} $domains {
    set by_x {}
    foreach inst $flops($domain) {
        lappend by_x [list [lindex [centre $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set count [llength $by_x]
    for {set i 0} {$i < $chains($domain)} {incr i} {
        set first [expr {$i * $count / $chains($domain)}]
        set last [expr {($i + 1) * $count / $chains($domain) - 1}]
        set strip {}
        foreach entry [lrange $by_x $first $last] {
            lappend strip [lindex $entry 1]
        }
        set half [expr {[llength $strip] / 2}]
        set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] up] \
                          [snake [lrange $strip $half end] down]]
        lappend chain_list [list $domain [end_on_reset $order]]
    }
}

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc place_at_pin {inst bterm} {
    set box [$bterm getBBox]
    lassign [clamp_to_core [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [um [expr {([$box yMin] + [$box yMax]) / 2}]] 3.0] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}
set report [open $flow_out/reports/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s  %s" Chain Domain Flops "First flop, last flop"]
set index 0
foreach chain $chain_list {
    lassign $chain domain order
    set scan_in [[$block findBTerm "scan_si\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_so\[$index\]"] getNet]

    # Port buffer at scan_si, placed at the pin like the others
    set bterm [$block findBTerm "scan_si\[$index\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_si_buffer_$index"]
    set previous [odb::dbNet_create $block "scan_si_buffer_net_$index"]
    [$buffer findITerm A] connect $scan_in
    [$buffer findITerm X] connect $previous
    place_at_pin $buffer $bterm

    set position 0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
            [$inst findITerm Q] connect $previous
        }
        incr position
    }

    # The tie cell that held scan_so low gives way to the chain.
    foreach iterm [$scan_out getITerms] {
        set driver [$iterm getInst]
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            error "stitch: scan_so\[$index\] is driven by [$driver getName]"
        }
        $iterm disconnect
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_so_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
    place_at_pin $buffer [$block findBTerm "scan_so\[$index\]"]

    puts $report [format "%-6d %-5s %6d  %s, %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report
puts [exec cat $flow_out/reports/scan_chains.txt]

save_stage stitch
