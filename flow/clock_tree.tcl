# ------------------------------------------------------------------
# clock_tree.tcl
# Clock wires, macro clock pins and tree balance of rlm
# ------------------------------------------------------------------

proc find_iterm {pin} {
    set split [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

proc net_driver_location {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [iterm_location $iterm]
        }
    }
    error "clock_tree: net [$net getName] has no driver"
}

# Cell that insert_buffer put in front of a load pin
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "clock_tree: no driver in front of [[$iterm getInst] getName]"
}

# ---------------------------------------------------------------
# Repeaters on the wire from a clock port or mux to its loads
# ---------------------------------------------------------------
# The first repeater stands at the driver, the others evenly along an
# L path that runs vertically first, about spacing um apart. They are
# inserted from the load end back to the driver.
proc buffer_clock_wire {net_name load_pins spacing cell prefix {tail 0}} {
    set block [ord::get_db_block]
    lassign [net_driver_location [$block findNet $net_name]] x0 y0
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $load_pins {
        set iterm [find_iterm $pin]
        if {$iterm eq "NULL"} {
            error "clock_tree: no pin $pin"
        }
        lappend loads $iterm
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x1 [expr {$sum_x / [llength $loads]}]
    set y1 [expr {$sum_y / [llength $loads]}]
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {max(1, round($length / $spacing))}]

    # The last repeater stands length / count before the loads. Where
    # that exceeds tail, one more stands at the loads: on the rx_clk port
    # wire 640 um of wire after the last repeater gave 162 ps of slew at
    # the typical corner at the controller's flops.
    set last [expr {$count - 1}]
    if {$tail > 0 && $length / $count > $tail} {
        set last $count
    }
    for {set k $last} {$k >= 0} {incr k -1} {
        set distance [expr {$k * $length / $count}]
        if {$distance <= abs($dy)} {
            set x $x0
            set y [expr {$y0 + ($dy < 0 ? -$distance : $distance)}]
        } else {
            set x [expr {$x0 + ($dx < 0 ? -1 : 1) * ($distance - abs($dy))}]
            set y $y1
        }
        insert_buffer -buffer_cell $cell -net $net_name -load_pins [get_pins $load_pins] \
            -location [clamp_to_core $x $y] -buffer_name ${prefix}_$k -net_name ${prefix}_net_$k
        set buffer [driver_of [lindex $loads 0]]
        set load_pins [list [$buffer getName]/A]
        set loads [list [$buffer findITerm A]]
    }
    puts [format "clock_tree: %-9s %d repeaters over %.0f um" $net_name [expr {$last + 1}] $length]
}

# ---------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------
# Returns {instance pin mux} for every macro pin taken off a root net.
proc detach_macro_clocks {mux_names} {
    set block [ord::get_db_block]
    set detached {}
    foreach mux_name $mux_names {
        set net [[[$block findInst $mux_name] findITerm X] getNet]
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend pins $iterm
            }
        }
        foreach iterm $pins {
            lappend detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $mux_name]
            $iterm disconnect
        }
    }
    return $detached
}

proc is_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Antenna diodes that routing adds to clock nets are no sinks.
proc is_antenna {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

# Net below a functional gate, reached from its clock pin
proc gated_net {iterm} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
        return NULL
    }
    return [[[$iterm getInst] findITerm GCLK] getNet]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Tree buffers under a root mux that drive registers and no buffer
proc leaf_buffers {mux_name} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list [[[$block findInst $mux_name] findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_tree_cell $inst]} continue
            set output [output_iterm $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set registers 0
            set buffers 0
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {![is_tree_cell [$load getInst]]} {
                    incr registers
                } elseif {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                    incr buffers
                }
            }
            if {$registers && !$buffers} {
                lappend leaves $inst
            }
            if {$buffers} {
                lappend nets [$output getNet]
            }
        }
    }
    return $leaves
}

# Each macro's clock pins join the nearest leaf net of their tree that
# has room for them under the fanout limit, so that they are clocked
# with the registers around them.
proc attach_macro_clocks {detached max_fanout} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach entry $detached {
        lassign $entry inst_name pin mux_name
        dict lappend groups [list $inst_name $mux_name] $pin
    }
    set leaves [dict create]
    dict for {key pins} $groups {
        lassign $key inst_name mux_name
        if {![dict exists $leaves $mux_name]} {
            dict set leaves $mux_name [leaf_buffers $mux_name]
        }
        set inst [$block findInst $inst_name]
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [iterm_location [$inst findITerm $pin]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]

        set best NULL
        set best_distance 1e9
        foreach leaf [dict get $leaves $mux_name] {
            set net [[output_iterm $leaf] getNet]
            if {[net_load_count $net] + [llength $pins] > $max_fanout} continue
            lassign [iterm_location [output_iterm $leaf]] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "clock_tree: no leaf net has room for $inst_name"
        }
        foreach pin $pins {
            [$inst findITerm $pin] connect $best
        }
        puts [format "clock_tree: %-40s %s on %s, %.0f um from its buffer" $inst_name $pins [$best getName] $best_distance]
    }
}

# Registers that launch into the pins that one macro clock pin samples
# (A_CLK: A_ADDR, A_DIN and the other A_ pins but the BIST ones), found
# back through buffers and inverters
proc launch_registers {macro clock_pin} {
    set prefix [string range $clock_pin 0 end-3]
    set registers {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ![string match ${prefix}* $pin] || [string match *CLK $pin]} continue
        if {![string match *BIST* $prefix] && [string match *BIST* $pin]} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
            set driver [driver_inst $net]
            if {$driver eq "NULL"} break
            if {[[$driver getMaster] isSequential]} {
                lappend registers $driver
                break
            }
            if {![is_tree_cell $driver]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lsort -unique $registers]
}

# Clock nets below each root mux, as net name to mux
proc tree_nets {mux_names} {
    set block [ord::get_db_block]
    set trees [dict create]
    foreach mux_name $mux_names {
        set nets [list [[[$block findInst $mux_name] findITerm X] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            dict set trees [$net getName] $mux_name
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_tree_cell $inst]} continue
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $trees
}

# Each macro clock pin moves to the leaf net of its earliest launching
# register in the same tree whose buffer is within reach um, so that the
# SRAM is clocked no later than the registers that write it. In run 6 the nearest leaf clocked
# u_acc0_ram 0.09 ns after its write-data registers, and its 0.38 ns
# hold time failed.
proc align_macro_clocks {mux_names max_fanout reach} {
    set block [ord::get_db_block]
    set trees [tree_nets $mux_names]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set pin [[$iterm getMTerm] getName]
            set current [$iterm getNet]
            if {![string match *CLK $pin] || $current eq "NULL"} continue
            if {![dict exists $trees [$current getName]]} {
                error "clock_tree: [$macro getName]/$pin is on no tree"
            }
            set tree [dict get $trees [$current getName]]
            lassign [iterm_location $iterm] pin_x pin_y
            set now [arrival "[$macro getName]/$pin"]
            set best NULL
            set best_arrival $now
            foreach register [launch_registers $macro $pin] {
                set net [[$register findITerm CLK] getNet]
                if {$net eq "NULL" || $net eq $current} continue
                if {![dict exists $trees [$net getName]] || [dict get $trees [$net getName]] ne $tree} continue
                set driver [driver_inst $net]
                if {$driver eq "NULL" || ![is_tree_cell $driver] || [net_load_count $net] >= $max_fanout} continue
                lassign [iterm_location [output_iterm $driver]] driver_x driver_y
                if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $reach} continue
                set time [arrival "[$register getName]/CLK"]
                if {$time < $best_arrival - 0.01} {
                    set best $net
                    set best_arrival $time
                }
            }
            if {$best eq "NULL"} {
                puts [format "clock_tree: %-40s %-11s kept at %.3f ns" [$macro getName] $pin $now]
                continue
            }
            $iterm disconnect
            $iterm connect $best
            puts [format "clock_tree: %-40s %-11s from %.3f to %.3f ns on %s" \
                      [$macro getName] $pin $now $best_arrival [$best getName]]
        }
    }
}

# ---------------------------------------------------------------
# Arrivals and pads
# ---------------------------------------------------------------
# The callers set shift-mode case analysis first, so that scan_clk
# alone reaches the trees and their select pins carry no data.

proc tree_sinks {mux_name} {
    return [net_sinks [[[[ord::get_db_block] findInst $mux_name] findITerm X] getNet]]
}

# Sink pins below a clock net, through tree buffers and gates
proc net_sinks {start} {
    set sinks {}
    set nets [list $start]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_antenna $inst]} continue
            if {[is_tree_cell $inst]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
                continue
            }
            if {[is_clock_gate $inst]} {
                set gated [gated_net $iterm]
                if {$gated ne "NULL"} {
                    lappend nets $gated
                }
                continue
            }
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Late arrival window {earliest latest} over some sinks
proc arrival_window {sinks} {
    set low 1e9
    set high -1e9
    foreach sink $sinks {
        set time [arrival $sink]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
    }
    return [list $low $high]
}

# A chain of pad buffers in front of some input pins of one net. The
# database is edited directly, since STA patterns read the brackets
# in register names as wildcards.
set ::pad_index 0

proc insert_pads {iterms count cell {first_cell ""}} {
    set block [ord::get_db_block]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lassign [clamp_to_core [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]] x y
    for {set k 0} {$k < $count} {incr k} {
        set net [[lindex $iterms 0] getNet]
        # A database saved by an earlier session already holds pads.
        set name clkpad_[incr ::pad_index]
        while {[$block findInst $name] ne "NULL"} {
            set name clkpad_[incr ::pad_index]
        }
        set master [[ord::get_db] findMaster [expr {$k == 0 && $first_cell ne "" ? $first_cell : $cell}]]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set iterms [list [$buffer findITerm A]]
    }
}

# Pads are buffers rather than delay cells, so that they track the
# tree's buffers between corners. A buf_1 gives about the delay of a
# buf_2 (0.12 against 0.13 ns at the slow corner) for 60 % of its
# energy. Each round inserts the pad that the last measured delay per
# buffer predicts, rounded, and times again.
set ::pad_cell  sg13g2_buf_1
set ::pad_delay 0.12

# Largest load (pF) that each cell drives within the slew target at
# the slow corner, from the Liberty tables at 0.15 ns of input slew.
# A net that drives sinks is held to 0.15 ns (0.10 ns at the typical
# corner), a net inside the tree to 0.12 ns.
set ::leaf_slew    0.15
set ::leaf_limits  {sg13g2_buf_2 0.043 sg13g2_buf_4 0.082 sg13g2_buf_8 0.170 sg13g2_buf_16 0.338}
set ::inner_slew   0.12
set ::inner_limits {sg13g2_buf_2 0.033 sg13g2_buf_4 0.061 sg13g2_buf_8 0.129 sg13g2_buf_16 0.255}

# Wire repeaters (clkwire_*) carry every sink of their clock in series,
# and the rx and scan_clk wires set the shift insertion, so they are
# held to 0.08 ns.
set ::wire_slew    0.08
set ::wire_limits  {sg13g2_buf_2 0.019 sg13g2_buf_4 0.033 sg13g2_buf_8 0.073 sg13g2_buf_16 0.144}

# The platform's clock wire capacitance (pF/um)
set ::clock_wire_capacitance 1.44812e-4

# A pad that drives registers itself is sized to their pins and a star
# of wire from their centre: a buf_2 in that place on a long net gave
# 329 ps of clock slew at the typical corner (run 6).
proc group_pad_cell {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    set load 0.0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set load [expr {$load + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
    }
    set x0 [expr {$sum_x / [llength $iterms]}]
    set y0 [expr {$sum_y / [llength $iterms]}]
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        set load [expr {$load + (abs($x - $x0) + abs($y - $y0)) * $::clock_wire_capacitance}]
    }
    dict for {cell limit} $::leaf_limits {
        if {$load <= $limit} {
            return $cell
        }
    }
    return $cell
}

proc pad_count {pad} {
    return [expr {int(floor($pad / $::pad_delay + 0.5))}]
}

# ---------------------------------------------------------------
# Early registers
# ---------------------------------------------------------------
# The tree builder leaves a few clusters near the root one or two
# levels short. Where the registers of a tree net are clocked more than
# width ns ahead of the tree's latest register, they get a buffer of
# their own (on a net that also drives the tree further down) or pads
# in front of their leaf buffer.
proc register_groups {mux_name} {
    set block [ord::get_db_block]
    set groups {}
    set nets [list [[[$block findInst $mux_name] findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers {}
        set gates {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_antenna $inst]} continue
            if {[is_clock_gate $inst]} {
                set gated [gated_net $iterm]
                if {$gated ne "NULL"} {
                    lappend gates "[$inst getName]/CLK"
                    lappend nets $gated
                }
            } elseif {![is_tree_cell $inst]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    set buffers 1
                    lappend nets [$output getNet]
                }
            }
        }
        set mixed [expr {$buffers && ([llength $registers] || [llength $gates])}]
        if {[llength $registers] || $mixed} {
            lappend groups [list $net $mixed $registers $gates]
        }
    }
    return $groups
}

# On a routed database (the timing ECO) estimate is 0: the groups are
# then timed on the parasitics loaded, in one round, and the pads are
# legalized with the ECO's other cells.
# On a routed database a round's new pad nets have no parasitics until
# refresh (a command) gives them placement estimates: timed without
# wires, round 1's pads read short, and further rounds padded the same
# groups again. refresh runs before every round after the first.
proc trim_early_registers {mux_names width {rounds 4} {estimate 1} {common 0} {refresh {}}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$estimate} {
            detailed_placement
            estimate_parasitics -placement
        } elseif {$round > 1 && [llength $refresh]} {
            {*}$refresh
        }
        # Each tree's groups with their earliest arrival, and each tree's
        # latest; with common set, every tree is held to the latest of all
        # (the scan_clk span in shift mode).
        set trees {}
        set latest_all -1e9
        foreach mux_name $mux_names {
            set lows {}
            set latest -1e9
            set groups {}
            foreach group [register_groups $mux_name] {
                if {[llength [lindex $group 2]]} {
                    lappend groups $group
                }
            }
            foreach group $groups {
                lassign [arrival_window [lindex $group 2]] low high
                lappend lows $low
                set latest [expr {max($latest, $high)}]
            }
            lappend trees [list $groups $lows $latest]
            set latest_all [expr {max($latest_all, $latest)}]
        }
        set padded 0
        set added 0
        set capped 0
        foreach tree $trees {
            lassign $tree groups lows latest
            if {$common} {
                set latest $latest_all
            }
            foreach group $groups low $lows {
                lassign $group net mixed registers
                set count [pad_count [expr {$latest - $width - $low}]]
                if {$count < 1} continue
                set iterms [lmap register $registers {find_iterm $register}]
                set driver [driver_of [lindex $iterms 0]]
                # A pad moves every sink behind it, which for a gate or a
                # buffer can be more than the group: no pad may take any of
                # them past the latest sink (run 21: the apb tree's latest
                # sink in shift went from 2.632 to 2.732 ns, over the
                # insertion limit, once routed).
                if {$mixed} {
                    set moved $registers
                } elseif {[is_clock_gate $driver]} {
                    set moved [gated_sinks $driver]
                } else {
                    set moved [net_sinks [[output_iterm $driver] getNet]]
                }
                set moved_latest [lindex [arrival_window $moved] 1]
                set room [expr {int(floor(($latest - $moved_latest) / $::pad_delay + 1e-6))}]
                if {$room < $count} {
                    incr capped
                    set count $room
                }
                if {$count < 1} continue
                if {$mixed} {
                    insert_pads $iterms $count $::pad_cell [group_pad_cell $iterms]
                } elseif {[is_clock_gate $driver]} {
                    insert_pads [list [$driver findITerm CLK]] $count $::pad_cell
                } else {
                    insert_pads [list [$driver findITerm A]] $count $::pad_cell
                }
                incr padded
                incr added $count
            }
        }
        puts "clock_tree: round $round, $added pads for $padded early register groups, $capped groups held to the latest sink"
        if {!$padded} break
    }
}

# ---------------------------------------------------------------
# Mixed tree nets
# ---------------------------------------------------------------
# The tree builder can leave sinks on a net that also drives the next
# tree level. Such a register saw 202 ps of clock slew at the typical
# corner 470 um from the net's buffer (run 9), and another 441.79 ps at
# 193 um (trial 13), so distance is no guide. Every sink of such a net,
# SRAM clock pins included, moves behind one strong pad at the sinks'
# centre, whatever its distance.
proc mixed_tree_nets {mux_names} {
    set mixed {}
    foreach mux_name $mux_names {
        foreach group [register_groups $mux_name] {
            if {[lindex $group 1]} {
                lappend mixed $group
            }
        }
    }
    return $mixed
}

proc separate_mixed_nets {mux_names} {
    set groups [mixed_tree_nets $mux_names]
    set sinks 0
    foreach group $groups {
        lassign $group net mixed registers gates
        set iterms [lmap pin [concat $registers $gates] {find_iterm $pin}]
        insert_pads $iterms 1 [group_pad_cell $iterms]
        incr sinks [expr {[llength $registers] + [llength $gates]}]
    }
    puts "clock_tree: [llength $groups] mixed tree nets, $sinks sinks moved behind a pad"
}

# ---------------------------------------------------------------
# Tree balance in shift
# ---------------------------------------------------------------
# In shift, scan_clk reaches every root. Pads in front of each mux's
# scan_clk input bring the middle of every tree's arrival window to
# that of the latest tree, as measured in the first round, as long as
# no tree's latest sink passes the latest sink of the first round. Both
# stay fixed: taken anew each round, a pad that overshot by less than
# the tolerance raised the target, and the trees were padded in turn
# past it (commit 7725255: three rounds of one pad each, 0.10 ns on
# every tree). A tree whose window is wider than the others' then ends
# a little early rather than over the insertion limit.
proc balance_shift {mux_names tolerance} {
    set sinks [dict create]
    foreach mux_name $mux_names {
        dict set sinks $mux_name [tree_sinks $mux_name]
    }
    set added [dict create]
    set before [dict create]
    set highs [dict create]
    for {set round 1} {$round <= 5} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set middles [dict create]
        foreach mux_name $mux_names {
            lassign [arrival_window [dict get $sinks $mux_name]] low high
            set middle [expr {($low + $high) / 2}]
            dict set middles $mux_name $middle
            dict set highs $mux_name $high
            puts [format "clock_tree: shift round %d %-26s %.3f to %.3f" $round $mux_name $low $high]
            if {[dict exists $added $mux_name]} {
                set ::pad_delay [expr {($middle - [dict get $before $mux_name]) / [dict get $added $mux_name]}]
            }
        }
        if {$round == 1} {
            set target [tcl::mathfunc::max {*}[dict values $middles]]
            set ceiling [tcl::mathfunc::max {*}[dict values $highs]]
        }
        set added [dict create]
        set before [dict create]
        foreach mux_name $mux_names {
            set pad [expr {$target - [dict get $middles $mux_name]}]
            set room [expr {$ceiling - [dict get $highs $mux_name]}]
            set count [expr {min([pad_count $pad], int(floor($room / $::pad_delay + 0.2)))}]
            if {$pad < $tolerance || $count < 1} continue
            insert_pads [list [find_iterm $mux_name/A1]] $count $::pad_cell
            dict set added $mux_name $count
            dict set before $mux_name [dict get $middles $mux_name]
        }
        if {![dict size $added]} break
    }
    puts [format "clock_tree: pad buffer delay %.3f ns" $::pad_delay]
}

# ---------------------------------------------------------------
# Functional gates
# ---------------------------------------------------------------
# The tree builder hangs each gate's clock pin on a tree net as if it
# were a register, so its flops come one gate and one subtree (0.5 to
# 1.1 ns) after the flops beside them. A gate whose latest flop is
# later than the domain's latest ungated sink moves up its branch to
# the deepest ancestor net that has room under the fanout limit and
# clocks it early enough, or else to the nearest such net of its tree;
# a gate tapped too early is padded later with its own flops. A gate
# that lands on a net that also drives buffers goes behind a pad
# (separate_mixed_nets), whose delay tap_pad_delay allows for. Every
# move of a round is chosen on the timing measured before the round. A
# moved gate loads its new net and so delays the branches below it: on
# the gated placement of commit 7725255 a first round took the latest
# dsp sink from 2.690 to 2.648 ns and the latest rx sink from 2.713 to
# 2.569 ns, but two more rounds, which moved gates to the nets near the
# root, took them to 2.805 and 2.656 ns.
#
# A move that leaves the gate's flops later than before is undone, and
# the gate tries its next net. The estimate leaves out the wire to the
# new net: on run 27's placement u_combiner/u_gate_correlation moved
# 800 um up its branch to clkbuf_3_0_0_clk_dsp_root (1.44 ns at its
# output), its pad came out at 2.25 ns, and its flops at 3.15 ns, the
# domain's latest sink, against 2.86 ns before the move.
set ::tap_pad_delay 0.15

proc gated_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_antenna $inst]} continue
            if {[is_tree_cell $inst]} {
                lappend nets [[output_iterm $inst] getNet]
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc drives_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Tree buffers that a move left without a load, and their nets
proc remove_idle_buffers {mux_names} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [dict keys [buffer_heights [lmap mux $mux_names {
            [[$block findInst $mux] findITerm X] getNet}]]] {
            set net [[output_iterm $inst] getNet]
            if {[net_load_count $net] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set found 1
                break
            }
        }
    }
    return $removed
}

proc tap_gates_early {mux_names max_fanout rounds} {
    set block [ord::get_db_block]
    set boxes [wall_boxes]
    set refused [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set moved_total 0
        set undone_total 0

        # Late gates of each domain, with the targets measured before the round
        set late_gates {}
        set drivers [dict create]
        foreach mux_name $mux_names {
            set ungated {}
            set gates {}
            set nets [list [[[$block findInst $mux_name] findITerm X] getNet]]
            set near {}
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                set driver [driver_inst $net]
                if {$driver ne "NULL" && [is_tree_cell $driver]} {
                    lappend near [list $net [net_driver_location $net]]
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_antenna $inst]} continue
                    if {[is_tree_cell $inst]} {
                        lappend nets [[output_iterm $inst] getNet]
                    } elseif {[is_clock_gate $inst]} {
                        lappend gates $inst
                    } else {
                        lappend ungated "[$inst getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
            if {![llength $gates] || ![llength $ungated]} continue
            dict set drivers $mux_name $near
            lassign [arrival_window $ungated] low target
            set late 0
            set worst $target
            foreach gate $gates {
                lassign [arrival_window [gated_sinks $gate]] gated_low gated_high
                if {$gated_high <= $target} continue
                incr late
                set worst [expr {max($worst, $gated_high)}]
                set latest_pin [expr {$target - ($gated_high - [arrival [$gate getName]/CLK])}]
                lappend late_gates [list $mux_name $gate $gated_high $latest_pin]
            }
            puts [format "clock_tree: gate round %d %-26s latest ungated %.3f ns, latest gated %.3f ns, %d late gates" \
                      $round $mux_name $target $worst $late]
        }

        # A second pass tries the next net for each move that the first undid
        for {set pass 1} {$pass <= 2 && [llength $late_gates]} {incr pass} {
            set moves {}
            set added [dict create]
            foreach entry $late_gates {
                lassign $entry mux_name gate gated_high latest_pin
                set clock [$gate findITerm CLK]
                set best [tap_target $gate $latest_pin $max_fanout $added $refused $boxes [dict get $drivers $mux_name]]
                if {$best eq "NULL"} continue
                lappend moves [list $entry [$clock getNet] $best]
                dict incr added $best
            }
            foreach move $moves {
                lassign $move entry from to
                set clock [[lindex $entry 1] findITerm CLK]
                $clock disconnect
                $clock connect $to
            }

            # A move that left its gate's flops later goes back, with the pad
            # that separate_mixed_nets will put in front of it counted
            estimate_parasitics -placement
            set retry {}
            foreach move $moves {
                lassign $move entry from to
                lassign $entry mux_name gate before
                lassign [arrival_window [gated_sinks $gate]] - after
                if {[drives_buffers $to]} {
                    set after [expr {$after + $::tap_pad_delay}]
                }
                if {$after <= $before} {
                    incr moved_total
                    continue
                }
                set clock [$gate findITerm CLK]
                $clock disconnect
                $clock connect $from
                dict set refused "[$gate getName] [$to getName]" 1
                lappend retry $entry
                incr undone_total
                puts [format "clock_tree: %s back to %s, %.3f ns on %s against %.3f" \
                          [$gate getName] [$from getName] $after [$to getName] $before]
            }
            set late_gates $retry
        }
        set removed [remove_idle_buffers $mux_names]
        separate_mixed_nets $mux_names
        puts "clock_tree: gate round $round, $moved_total gates moved, $undone_total moves undone, $removed idle buffers removed"
        if {!$moved_total} break
    }
}

# Net for a late gate: the deepest ancestor net that fits, else the
# nearest net of its tree that fits. A net fits with room under the
# fanout limit, a driver within tap_reach um and on the gate's side of
# the SRAM rows, and an arrival early enough, counting the pad in front
# of a gate on a net that drives buffers. Nets that a move to them made
# later are refused.
set ::tap_reach 300.0

proc tap_fits {gate net place latest_pin max_fanout added refused boxes} {
    if {[dict exists $refused "[$gate getName] [$net getName]"]} {
        return 0
    }
    set point [net_driver_location $net]
    if {[manhattan_distance $place $point] > $::tap_reach || [walled $place $point $boxes]} {
        return 0
    }
    set loads [net_load_count $net]
    if {[dict exists $added $net]} {
        incr loads [dict get $added $net]
    }
    if {$loads >= $max_fanout} {
        return 0
    }
    set pin_arrival [arrival "[[driver_inst $net] getName]/X"]
    if {[drives_buffers $net]} {
        set pin_arrival [expr {$pin_arrival + $::tap_pad_delay}]
    }
    return [expr {$pin_arrival <= $latest_pin}]
}

proc tap_target {gate latest_pin max_fanout added refused boxes near} {
    set clock [$gate findITerm CLK]
    set place [iterm_location $clock]
    set net [$clock getNet]
    while {1} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![is_tree_cell $driver]} break
        set net [[$driver findITerm A] getNet]
        set parent [driver_inst $net]
        if {$parent eq "NULL" || ![is_tree_cell $parent]} break
        if {[tap_fits $gate $net $place $latest_pin $max_fanout $added $refused $boxes]} {
            return $net
        }
    }

    set best NULL
    set nearest $::tap_reach
    foreach entry $near {
        lassign $entry net point
        set distance [manhattan_distance $place $point]
        if {$distance > $nearest || $net eq [$clock getNet]} continue
        if {[tap_fits $gate $net $place $latest_pin $max_fanout $added $refused $boxes]} {
            set best $net
            set nearest $distance
        }
    }
    return $best
}

# ---------------------------------------------------------------
# Gate drivers
# ---------------------------------------------------------------
# The tree builder puts the first buffer below a gate at the middle of
# the gated flops, away from the gate, so the gate (a drive-1 cell)
# drives that wire itself. Routed, run 17's earliest dsp sink came
# 0.39 ns earlier than at the tree stage but its latest, a gated one,
# only 0.11 ns, so the skew grew from 0.48 to 0.76 ns, and one gate on
# its latest path took 0.45 ns. Each buffer that a gate drives is placed
# beside the gate, so that the gate sees a short wire and the buffer
# drives the long one.
proc place_gate_drivers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst] || [string match u_clkctl_* [$inst getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] x y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
            [$iterm getInst] setLocation $x $y
            [$iterm getInst] setPlacementStatus PLACED
            incr moved
        }
    }
    detailed_placement
    puts "clock_tree: $moved gate drivers placed beside their gates"
}

# ---------------------------------------------------------------
# Latest sinks
# ---------------------------------------------------------------
# The sizes above are the smallest that meet the slew targets, so the
# latest sinks of a domain, which set its insertion, can be brought in
# by larger buffers on their paths alone. Each round takes the sinks
# within window ns of the domain's latest, gated ones through their
# gate, and moves the buffer nearest to each of them that is not yet
# the largest cell one size up. Pads and wire repeaters keep their
# size. The rounds end when the latest sink no longer comes in by
# 5 ps, and a round that made it later is undone.
set ::tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Sink pins below a root mux, through gates, each with the tree cells
# from its net's driver up to the mux
proc sink_paths {mux_name} {
    set block [ord::get_db_block]
    set paths [dict create]
    set nets [list [list [[[$block findInst $mux_name] findITerm X] getNet] {}]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net above
        set nets [lrange $nets 1 end]
        set driver [driver_inst $net]
        set chain $above
        if {$driver ne "NULL" && ([is_tree_cell $driver] || [is_clock_gate $driver])} {
            set chain [linsert $above 0 $driver]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_antenna $inst]} continue
            if {[is_tree_cell $inst]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $chain]
                }
            } elseif {[is_clock_gate $inst]} {
                set gated [gated_net $iterm]
                if {$gated ne "NULL"} {
                    lappend nets [list $gated $chain]
                }
            } else {
                dict set paths "[$inst getName]/[[$iterm getMTerm] getName]" $chain
            }
        }
    }
    return $paths
}

proc pull_in_latest {mux_names window} {
    set db [ord::get_db]
    estimate_parasitics -placement
    foreach mux_name $mux_names {
        set paths [sink_paths $mux_name]
        set latest -1e9
        dict for {pin chain} $paths {
            set latest [expr {max($latest, [arrival $pin])}]
        }
        set start $latest
        set grown 0
        for {set round 1} {$round <= 12} {incr round} {
            set swaps {}
            set chosen [dict create]
            dict for {pin chain} $paths {
                if {[arrival $pin] < $latest - $window} continue
                foreach inst $chain {
                    set master [[$inst getMaster] getName]
                    set name [lindex [split [$inst getName] /] end]
                    if {[string match clkpad_* $name] || [string match clkwire_* $name]} continue
                    set index [lsearch $::tree_cells $master]
                    if {$index < 0 || $index == [llength $::tree_cells] - 1} continue
                    if {![dict exists $chosen $inst]} {
                        dict set chosen $inst 1
                        lappend swaps $inst $master [lindex $::tree_cells [expr {$index + 1}]]
                    }
                    break
                }
            }
            if {![llength $swaps]} break
            foreach {inst from to} $swaps {
                $inst swapMaster [$db findMaster $to]
            }
            estimate_parasitics -placement
            set now -1e9
            dict for {pin chain} $paths {
                set now [expr {max($now, [arrival $pin])}]
            }
            if {$now > $latest} {
                foreach {inst from to} $swaps {
                    $inst swapMaster [$db findMaster $from]
                }
                estimate_parasitics -placement
                break
            }
            incr grown [expr {[llength $swaps] / 3}]
            set gain [expr {$latest - $now}]
            set latest $now
            if {$gain < 0.005} break
        }
        puts [format "clock_tree: %-26s latest sink from %.3f to %.3f ns, %d buffers one size up" \
                  $mux_name $start $latest $grown]
    }
}

# ---------------------------------------------------------------
# Wide tree nets
# ---------------------------------------------------------------
# With 600 um between buffers the tree builder leaves no buffer on the
# short H-tree branches between some levels, and one buffer then drives
# 16 or 32 buffers of a lower level, over the Liberty fanout limit. Such
# a buffer is cloned at its input until each copy drives at most
# max_fanout loads, each copy taking the loads nearest in x, so that no
# level is added.
proc split_wide_nets {start_nets max_fanout} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [dict keys [buffer_heights $start_nets]] {
        set net [[output_iterm $inst] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [concat [iterm_location $iterm] [list $iterm]]
            }
        }
        set count [expr {int(ceil([llength $loads] / double($max_fanout)))}]
        if {$count < 2} continue
        set input [[$inst findITerm A] getNet]
        set parent [driver_inst $input]
        # Below a gate, whose single drive would take the copies' wires,
        # the groups get buffers of their own instead, one level down.
        set first 1
        if {$parent eq "NULL" || ![is_tree_cell $parent]} {
            set first 0
            set input $net
        } elseif {[net_load_count $input] + $count - 1 > $max_fanout} {
            error "clock_tree: [$inst getName] drives [llength $loads] loads and its input net has no room for copies"
        }
        set loads [lsort -real -index 0 $loads]
        set size [expr {int(ceil([llength $loads] / double($count)))}]
        for {set k $first} {$k < $count} {incr k} {
            set group [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                set sum_x [expr {$sum_x + [lindex $load 0]}]
                set sum_y [expr {$sum_y + [lindex $load 1]}]
            }
            set name [$inst getName]_split$k
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            lassign [clamp_to_core [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
            $copy setLocation [dbu $x] [dbu $y]
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $output
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $output
            }
        }
        incr split
    }
    puts "clock_tree: $split tree nets over a fanout of $max_fanout split"
}

# Tree nets over the fanout limit, below start_nets
proc wide_tree_nets {start_nets max_fanout} {
    set wide {}
    foreach inst [dict keys [buffer_heights $start_nets]] {
        set net [[output_iterm $inst] getNet]
        if {[net_load_count $net] > $max_fanout} {
            lappend wide [$net getName]
        }
    }
    return $wide
}

# ---------------------------------------------------------------
# Buffer sizes
# ---------------------------------------------------------------
proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Buffers on the clock nets from start_nets, by height above the
# sinks: a buffer that drives no buffer has height 1.
proc buffer_heights {start_nets} {
    set heights [dict create]
    set order {}
    set nets $start_nets
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [output_iterm $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend order $inst
            lappend nets [$output getNet]
        }
    }
    foreach inst [lreverse $order] {
        set height 1
        foreach iterm [[[output_iterm $inst] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $heights $load]} {
                set height [expr {max($height, [dict get $heights $load] + 1)}]
            }
        }
        dict set heights $inst $height
    }
    return $heights
}

# Input capacitance of a Liberty pin, the larger of the two corners
proc pin_capacitance {master pin} {
    global pin_capacitances
    if {![info exists pin_capacitances($master/$pin)]} {
        set lib_pins [get_lib_pins $master/$pin]
        if {![llength $lib_pins]} {
            error "clock_tree: no Liberty pin $master/$pin"
        }
        set pin_capacitances($master/$pin) [tcl::mathfunc::max {*}[lmap lib_pin $lib_pins {
            get_property $lib_pin capacitance}]]
    }
    return $pin_capacitances($master/$pin)
}

# Each buffer takes the smallest cell whose load limit holds the wire
# and input pins of its net: leaf_limits on a net that drives sinks,
# inner_limits on one that drives buffers only. Both map cell to pF
# and follow from Liberty for leaf_slew and inner_slew (ns, slow corner).
# Levels are sized from the sinks up, so that each net carries the input
# pins of its final loads. The wire capacitance is read once, since a
# swap drops the placement parasitics of the nets on the cell's pins.
proc size_tree_buffers {start_nets leaf_slew leaf_limits inner_slew inner_limits} {
    set db [ord::get_db]
    set scene [sta::cmd_scene]
    set heights [buffer_heights $start_nets]
    set order [lsort -integer -index 1 [lmap {inst height} $heights {list $inst $height}]]
    set wires [dict create]
    foreach entry $order {
        set net [[output_iterm [lindex $entry 0]] getNet]
        dict set wires [lindex $entry 0] [[sta::find_net [$net getName]] wire_capacitance $scene max]
    }
    foreach entry $order {
        set inst [lindex $entry 0]
        set net [[output_iterm $inst] getNet]
        set load [dict get $wires $inst]
        set limits $inner_limits
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set load [expr {$load + [pin_capacitance [$master getName] [[$iterm getMTerm] getName]] * 1e-12}]
            if {![dict exists $heights [$iterm getInst]]} {
                set limits $leaf_limits
            }
        }
        if {[string match clkwire_* [lindex [split [$inst getName] /] end]]} {
            set limits $::wire_limits
        }
        set cell [lindex [dict keys $limits] end]
        dict for {candidate limit} $limits {
            if {$load <= $limit * 1e-12} {
                set cell $candidate
                break
            }
        }
        $inst swapMaster [$db findMaster $cell]
    }
    grow_tree_buffers $start_nets $leaf_slew $inner_slew [dict keys $inner_limits]

    set counts [dict create]
    foreach inst [dict keys $heights] {
        dict incr counts [[$inst getMaster] getName]
    }
    puts "clock_tree: tree buffers sized: $counts"
}

# Long nets: the wire's resistance adds slew that the load limits do
# not hold, and pins joined after sizing add load. A buffer whose loads
# see more than its target grows one size per round.
proc grow_tree_buffers {start_nets leaf_slew inner_slew cells} {
    set db [ord::get_db]
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set grown {}
        foreach inst [dict keys [buffer_heights $start_nets]] {
            set target $inner_slew
            foreach iterm [[[output_iterm $inst] getNet] getITerms] {
                if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    set target $leaf_slew
                }
            }
            if {[string match clkwire_* [lindex [split [$inst getName] /] end]]} {
                set target $::wire_slew
            }
            set index [lsearch $cells [[$inst getMaster] getName]]
            if {$index >= 0 && $index < [llength $cells] - 1 && [worst_load_slew $inst] > $target} {
                lappend grown $inst [lindex $cells [expr {$index + 1}]]
            }
        }
        foreach {inst cell} $grown {
            $inst swapMaster [$db findMaster $cell]
        }
        puts "clock_tree: growth round $round, [expr {[llength $grown] / 2}] buffers grown"
        if {![llength $grown]} break
    }
    estimate_parasitics -placement
}

# Slowest slew at a sink pin that a buffer below start_nets drives
proc worst_sink_slew {start_nets} {
    set worst 0.0
    set where ""
    foreach inst [dict keys [buffer_heights $start_nets]] {
        foreach iterm [[[output_iterm $inst] getNet] getITerms] {
            if {![$iterm isInputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [sta::find_pin $name] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where $name
            }
        }
    }
    return [list $worst $where]
}

# ---------------------------------------------------------------
# Synchronizer stages on one clock net
# ---------------------------------------------------------------
# The net between a synchronizer's two stages is dont-touch, so no
# repair can pad it, and the path holds only with the first stage's
# clock-to-output against the skew between the two clock pins. In
# run 21 the stages of u_regs/u_rx_ack_sync, 19.14 um apart, hung on
# different leaf nets, and the path missed hold by 0.013 ns after every
# ECO round. Each pair is put on one net: the first stage joins the
# second stage's net, or the second the first's, whichever has room
# under the fanout limit; with neither, the first stage trades nets with
# the register of the second's net that stands nearest to it. Nets are
# joined only where both come from the same gate, mux or port through
# tree cells alone, with the same number of inversions, so that no
# register changes clock or enable.

# Pairs {first second} of synchronizer stages: each first stage drives
# its second stage alone (diodes aside).
proc sync_stage_pairs {} {
    set pairs {}
    foreach first [sync_first_stages] {
        if {![[$first getMaster] isSequential]} continue
        set net [[$first findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "clock_tree: synchronizer stage [$first getName] drives no net"
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
                lappend loads $iterm
            }
        }
        set second [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![[$second getMaster] isSequential]} {
            error "clock_tree: [$first getName] drives [llength $loads] pins, not a second stage alone"
        }
        lappend pairs [list $first $second]
    }
    return $pairs
}

# The first cell up from a clock net that is no tree buffer or inverter
# (a gate, a mux, a flop) or the port, and the inversions on the way
proc clock_source {net} {
    set inversions 0
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list port:[$net getName] [expr {$inversions % 2}]]
        }
        set driver [driver_inst $net]
        if {$driver eq "NULL"} {
            return [list undriven:[$net getName] [expr {$inversions % 2}]]
        }
        if {![is_tree_cell $driver]} {
            return [list [$driver getName] [expr {$inversions % 2}]]
        }
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list input:[$driver getName] [expr {$inversions % 2}]]
        }
    }
}

proc move_clock_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Returns {joined left changed}: the pairs put on one net here, the
# pairs left apart with their reasons, and the names of the nets whose
# pins changed.
proc join_sync_clocks {max_fanout} {
    set pairs [sync_stage_pairs]
    set stages [dict create]
    foreach pair $pairs {
        foreach inst $pair {
            dict set stages [$inst getName] 1
        }
    }
    set joined 0
    set together 0
    set left {}
    set changed {}
    foreach pair $pairs {
        lassign $pair first second
        set pin_a [$first findITerm CLK]
        set pin_b [$second findITerm CLK]
        if {$pin_a eq "NULL" || $pin_b eq "NULL" || [$pin_a getNet] eq "NULL" || [$pin_b getNet] eq "NULL"} {
            lappend left "[$first getName] (no clock net)"
            continue
        }
        set net_a [$pin_a getNet]
        set net_b [$pin_b getNet]
        if {[$net_a getName] eq [$net_b getName]} {
            incr together
            continue
        }
        if {[clock_source $net_a] ne [clock_source $net_b]} {
            lappend left "[$first getName] ([lindex [clock_source $net_a] 0] against [lindex [clock_source $net_b] 0])"
            continue
        }
        if {[llength [$net_a getBTerms]] || [llength [$net_b getBTerms]]} {
            lappend left "[$first getName] (on a port's net)"
            continue
        }
        if {[net_load_count $net_b] < $max_fanout} {
            move_clock_pin $pin_a $net_b
            set how "first stage to [$net_b getName]"
        } elseif {[net_load_count $net_a] < $max_fanout} {
            move_clock_pin $pin_b $net_a
            set how "second stage to [$net_a getName]"
        } else {
            lassign [iterm_location $pin_a] x0 y0
            set best NULL
            set best_distance 1e9
            foreach iterm [$net_b getITerms] {
                if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $stages [$inst getName]] || [is_antenna $inst] || [is_tree_cell $inst]
                    || [is_clock_gate $inst] || ![[$inst getMaster] isSequential]
                    || [[$inst getMaster] getType] eq "BLOCK"} continue
                lassign [iterm_location $iterm] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$distance < $best_distance} {
                    set best $iterm
                    set best_distance $distance
                }
            }
            if {$best eq "NULL"} {
                lappend left "[$first getName] (both nets full, no register to trade)"
                continue
            }
            set traded [[$best getInst] getName]
            move_clock_pin $best $net_a
            move_clock_pin $pin_a $net_b
            set how [format "first stage to %s, %s to %s (%.1f um away)" [$net_b getName] $traded \
                         [$net_a getName] $best_distance]
        }
        puts "clock_tree: synchronizer [$first getName], $how"
        lappend changed [$net_a getName] [$net_b getName]
        incr joined
    }
    puts "clock_tree: [llength $pairs] synchronizer bits, $together on one clock net already, $joined joined, [llength $left] left apart"
    foreach entry $left {
        puts "clock_tree: synchronizer left apart: $entry"
    }
    return [list $joined $left [lsort -unique $changed]]
}

# ---------------------------------------------------------------
# Tree nets across the SRAM rows
# ---------------------------------------------------------------
# The tree builder times wires as straight Manhattan runs, but the
# SRAM rows (their halos are hard placement blockages) leave channels
# of about 20 um between macros, and routed clock wires go round a row's
# end instead. In run 25 clkbuf_leaf2_12_clk_dsp_root_regs at (672, 888)
# hung on clkbuf_5_9__f at (506, 1251), across the acc1 and coef row,
# and its routed input wire ran out to x = 1146 um and back; its
# registers were the dsp tree's latest (0.3 ns past the next). The leaf
# net of u_regs/request_clk with registers above and below u_coef_ram
# read 340 ps of clock slew at the typical corner once routed.
#
# Two points are walled when a row of blockages cuts the box between
# them from side to side: at some height inside the box and inside a
# blockage, the blockages, widened by wall_gap/2 on every side so that
# narrow channels count as closed, cover the box's whole width, or at
# some such abscissa its whole height, and one of them reaches into the
# box itself, not its widening alone (registers along an SRAM's edge). A blockage that holds one of the points itself (an
# SRAM's own clock pin) is left out for that pair; a point within the
# widening, such as a buffer at a row's end, is walled by it.
set ::wall_gap 24.0

proc wall_boxes {} {
    set half [expr {$::wall_gap / 2}]
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [expr {[um [$box xMin]] - $half}] [expr {[um [$box yMin]] - $half}] \
                           [expr {[um [$box xMax]] + $half}] [expr {[um [$box yMax]] + $half}] \
                           [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    return $boxes
}

proc point_in_box {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Whether intervals (pairs) cover low to high
proc intervals_cover {intervals low high} {
    set reach $low
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval from to
        if {$from > $reach} {
            return 0
        }
        set reach [expr {max($reach, $to)}]
        if {$reach >= $high} {
            return 1
        }
    }
    return [expr {$reach >= $high}]
}

proc walled {a b boxes} {
    lassign $a ax ay
    lassign $b bx by
    set x0 [expr {min($ax, $bx)}]
    set x1 [expr {max($ax, $bx)}]
    set y0 [expr {min($ay, $by)}]
    set y1 [expr {max($ay, $by)}]
    set used {}
    foreach box $boxes {
        set halo [lrange $box 4 7]
        if {[point_in_box $a $halo] || [point_in_box $b $halo]} continue
        lassign $box bx0 by0 bx1 by1
        if {$bx1 < $x0 || $bx0 > $x1 || $by1 < $y0 || $by0 > $y1} continue
        lappend used $box
    }
    # Rows across the box: sample heights inside each blockage's own
    # overlap with the box, widened blockages for the cover
    foreach box $used {
        lassign $box - - - - bx0 by0 bx1 by1
        set low [expr {max($by0, $y0)}]
        set high [expr {min($by1, $y1)}]
        if {$high > $low} {
            set y [expr {($low + $high) / 2}]
            set spans {}
            set raw 0
            foreach other $used {
                lassign $other ox0 oy0 ox1 oy1 rx0 - rx1 -
                if {$y >= $oy0 && $y <= $oy1} {
                    lappend spans [list $ox0 $ox1]
                    set raw [expr {$raw || ($rx1 > $x0 && $rx0 < $x1)}]
                }
            }
            if {$raw && [intervals_cover $spans $x0 $x1]} {
                return 1
            }
        }
        set low [expr {max($bx0, $x0)}]
        set high [expr {min($bx1, $x1)}]
        if {$high > $low} {
            set x [expr {($low + $high) / 2}]
            set spans {}
            set raw 0
            foreach other $used {
                lassign $other ox0 oy0 ox1 oy1 - ry0 - ry1
                if {$x >= $ox0 && $x <= $ox1} {
                    lappend spans [list $oy0 $oy1]
                    set raw [expr {$raw || ($ry1 > $y0 && $ry0 < $y1)}]
                }
            }
            if {$raw && [intervals_cover $spans $y0 $y1]} {
                return 1
            }
        }
    }
    return 0
}

# A point moved out of the widened blockages that hold it, to the
# nearest edge, and into the core
proc out_of_walls {point boxes} {
    lassign $point x y
    for {set pass 0} {$pass < 4} {incr pass} {
        set inside 0
        foreach box $boxes {
            if {![point_in_box [list $x $y] $box]} continue
            set inside 1
            lassign $box x0 y0 x1 y1
            set moves [list [list [expr {$x0 - 1.0}] $y [expr {$x - $x0}]] \
                           [list [expr {$x1 + 1.0}] $y [expr {$x1 - $x}]] \
                           [list $x [expr {$y0 - 1.0}] [expr {$y - $y0}]] \
                           [list $x [expr {$y1 + 1.0}] [expr {$y1 - $y}]]]
            lassign [lindex [lsort -real -index 2 $moves] 0] x y
        }
        if {!$inside} break
    }
    return [clamp_to_core $x $y]
}

# Every clock net below the root muxes with a tree buffer as driver,
# as net to {head depth}: the head is the root mux or the functional
# gate above the net, the depth the number of tree cells from the head
# down to the net's driver.
proc tree_net_levels {mux_names} {
    set block [ord::get_db_block]
    set levels [dict create]
    foreach mux_name $mux_names {
        set nets [list [list [[[$block findInst $mux_name] findITerm X] getNet] $mux_name 0]]
        while {[llength $nets]} {
            lassign [lindex $nets 0] net head depth
            set nets [lrange $nets 1 end]
            if {$depth > 0} {
                dict set levels [$net getName] [list $head $depth]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_antenna $inst]} continue
                if {[is_tree_cell $inst]} {
                    set output [output_iterm $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] $head [expr {$depth + 1}]]
                    }
                } elseif {[is_clock_gate $inst]} {
                    set gated [gated_net $iterm]
                    if {$gated ne "NULL"} {
                        lappend nets [list $gated [$inst getName] 0]
                    }
                }
            }
        }
    }
    return $levels
}

# Loads of a net in groups that no wall parts: two loads share a group
# when they are not walled. Returns a list of groups of {iterm place}.
proc unwalled_groups {loads boxes} {
    set groups {}
    foreach load $loads {
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                if {![walled [lindex $member 1] [lindex $load 1] $boxes]} {
                    set near 1
                    break
                }
            }
            if {$near} {
                set joined [concat $joined $group]
            } else {
                lappend rest $group
            }
        }
        lappend joined $load
        set groups [concat $rest [list $joined]]
    }
    return $groups
}

# On each tree net whose loads a wall parts, the driver keeps the
# largest group (the nearest one of equal size), and each load of the
# other groups moves to the nearest net of the same head and depth that
# has room under max_fanout and whose driver the load sees without a
# wall, so that it keeps its number of stages. A tree buffer that is
# walled off from all the loads it keeps moves to their centre, out of
# the blockages, so that the one wire into it crosses the row instead of
# one wire to each load; buffers that a gate drives are left to
# place_gate_drivers. SRAM clock pins, which lie inside their halos,
# stay where they are. Returns the number of loads moved.
proc unwall_tree_nets {mux_names max_fanout} {
    set block [ord::get_db_block]
    set boxes [wall_boxes]
    set levels [tree_net_levels $mux_names]
    set by_level [dict create]
    dict for {name level} $levels {
        set driver [driver_inst [$block findNet $name]]
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} continue
        dict lappend by_level $level $name
    }
    set moved 0
    set kept 0
    set buffers 0
    dict for {name level} $levels {
        set net [$block findNet $name]
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} continue
        set from [iterm_location [output_iterm $driver]]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_antenna $inst] || [[$inst getMaster] isBlock]} continue
            lappend loads [list $iterm [iterm_location $iterm]]
        }
        if {![llength $loads]} continue
        set groups [unwalled_groups $loads $boxes]
        if {[llength $groups] > 1} {
            set ranked {}
            foreach group $groups {
                set places [lmap member $group {lindex $member 1}]
                set far [expr {[llength $group] * -1e6 + [manhattan_distance $from [centre_of $places]]}]
                lappend ranked [list $far $group]
            }
            set ranked [lsort -real -index 0 $ranked]
            foreach entry [lrange $ranked 1 end] {
                foreach member [lindex $entry 1] {
                    lassign $member iterm place
                    set best ""
                    set best_distance 1e12
                    foreach other [dict get $by_level $level] {
                        if {$other eq $name} continue
                        set other_net [$block findNet $other]
                        if {[net_load_count $other_net] >= $max_fanout} continue
                        set at [iterm_location [output_iterm [driver_inst $other_net]]]
                        set distance [manhattan_distance $at $place]
                        if {$distance >= $best_distance || [walled $at $place $boxes]} continue
                        set best $other_net
                        set best_distance $distance
                    }
                    if {$best eq ""} {
                        incr kept
                        continue
                    }
                    puts [format "clock_tree: %s/%s moves from %s to %s, across a wall from its other loads" \
                              [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$best getName]]
                    $iterm disconnect
                    $iterm connect $best
                    incr moved
                }
            }
        }
        # The driver against the loads it keeps
        set places {}
        set all_walled 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_antenna $inst] || [[$inst getMaster] isBlock]} continue
            set place [iterm_location $iterm]
            lappend places $place
            if {![walled $from $place $boxes]} {
                set all_walled 0
            }
        }
        if {![llength $places] || !$all_walled} continue
        set input [[$driver findITerm A] getNet]
        set feeder [driver_inst $input]
        if {$feeder ne "NULL" && [is_clock_gate $feeder]} continue
        lassign [out_of_walls [centre_of $places] $boxes] x y
        puts [format "clock_tree: %s moves from (%.1f, %.1f) to (%.1f, %.1f), across a wall from its %d loads" \
                  [$driver getName] {*}$from $x $y [llength $places]]
        $driver setLocation [dbu $x] [dbu $y]
        $driver setPlacementStatus PLACED
        incr buffers
        # The long wire into the moved buffer gets a driver of its own, a
        # copy of the feeder beside it on the feeder's input net, so that
        # the feeder's other loads keep their wire: in a trial on run 25's
        # placement, clkbuf_2_1_0_clk_dsp_root_regs moved across the acc1
        # and coef row on clkbuf_0_clk_dsp_root_regs's net, whose load grew
        # from 0.173 to 0.358 pF on global-route estimates, and the
        # sibling branch through clkbuf_2_2_0 came 0.22 ns later.
        if {$feeder eq "NULL" || ![string match clkbuf_* [$feeder getName]]
            || [net_load_count $input] < 2 || [manhattan_distance $from [list $x $y]] < 200.0} continue
        set feed [[$feeder findITerm A] getNet]
        if {[net_load_count $feed] >= $max_fanout} continue
        set copy_name [$feeder getName]_wall
        set k 0
        while {[$block findInst $copy_name] ne "NULL"} {
            set copy_name [$feeder getName]_wall[incr k]
        }
        set copy [odb::dbInst_create $block [$feeder getMaster] $copy_name]
        set output [odb::dbNet_create $block ${copy_name}_net]
        $output setSigType CLOCK
        lassign [$feeder getLocation] fx fy
        $copy setLocation $fx $fy
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $feed
        [$copy findITerm X] connect $output
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $output
        puts "clock_tree: $copy_name drives [$driver getName] alone, beside [$feeder getName]"
    }
    puts "clock_tree: $moved loads moved off tree nets across a wall, $kept left with no net on their side, $buffers buffers moved to their loads"
    return $moved
}

proc manhattan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Tree nets whose driver is walled off from a load, for the reports
proc walled_tree_edges {mux_names} {
    set block [ord::get_db_block]
    set boxes [wall_boxes]
    set edges {}
    dict for {name level} [tree_net_levels $mux_names] {
        set net [$block findNet $name]
        set driver [driver_inst $net]
        if {$driver eq "NULL"} continue
        set from [iterm_location [output_iterm $driver]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_antenna $inst] || [[$inst getMaster] isBlock]} continue
            if {[walled $from [iterm_location $iterm] $boxes]} {
                lappend edges "[$driver getName] -> [$inst getName]"
            }
        }
    }
    return $edges
}
