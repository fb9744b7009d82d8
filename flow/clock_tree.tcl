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
proc buffer_clock_wire {net_name load_pins spacing cell prefix} {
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

    for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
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
    puts [format "clock_tree: %-9s %d repeaters over %.0f um" $net_name $count $length]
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
    set block [ord::get_db_block]
    set sinks {}
    set nets [list [[[$block findInst $mux_name] findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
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
        set name clkpad_[incr ::pad_index]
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
# tree's buffers between corners. Each round inserts the pad that the
# last measured delay per buffer predicts, rounded, and times again.
set ::pad_cell  sg13g2_buf_2
set ::pad_delay 0.12

# A pad that drives registers itself is a strong buffer: a buf_2 in that
# place gave 329 ps of clock slew at the typical corner (run 6).
set ::group_pad_cell sg13g2_buf_8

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
        set mixed 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    set mixed 1
                    lappend nets [$output getNet]
                }
            }
        }
        if {[llength $registers]} {
            lappend groups [list $net $mixed $registers]
        }
    }
    return $groups
}

proc trim_early_registers {mux_names width} {
    for {set round 1} {$round <= 4} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set padded 0
        set added 0
        foreach mux_name $mux_names {
            set groups [register_groups $mux_name]
            set lows {}
            set latest -1e9
            foreach group $groups {
                lassign [arrival_window [lindex $group 2]] low high
                lappend lows $low
                set latest [expr {max($latest, $high)}]
            }
            foreach group $groups low $lows {
                lassign $group net mixed registers
                set count [pad_count [expr {$latest - $width - $low}]]
                if {$count < 1} continue
                set iterms [lmap register $registers {find_iterm $register}]
                if {$mixed} {
                    insert_pads $iterms $count $::pad_cell $::group_pad_cell
                } else {
                    insert_pads [list [[driver_of [lindex $iterms 0]] findITerm A]] $count $::pad_cell
                }
                incr padded
                incr added $count
            }
        }
        puts "clock_tree: round $round, $added pads for $padded early register groups"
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
        lassign $group net mixed registers
        insert_pads [lmap register $registers {find_iterm $register}] 1 $::group_pad_cell
        incr sinks [llength $registers]
    }
    puts "clock_tree: [llength $groups] mixed tree nets, $sinks sinks moved behind a pad"
}

# ---------------------------------------------------------------
# Tree balance in shift
# ---------------------------------------------------------------
# In shift, scan_clk reaches every root. Pads in front of each mux's
# scan_clk input bring the middle of every tree's arrival window to
# that of the latest tree.
proc balance_shift {mux_names tolerance} {
    set sinks [dict create]
    foreach mux_name $mux_names {
        dict set sinks $mux_name [tree_sinks $mux_name]
    }
    set added [dict create]
    set before [dict create]
    for {set round 1} {$round <= 5} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set middles [dict create]
        foreach mux_name $mux_names {
            lassign [arrival_window [dict get $sinks $mux_name]] low high
            set middle [expr {($low + $high) / 2}]
            dict set middles $mux_name $middle
            puts [format "clock_tree: shift round %d %-26s %.3f to %.3f" $round $mux_name $low $high]
            if {[dict exists $added $mux_name]} {
                set ::pad_delay [expr {($middle - [dict get $before $mux_name]) / [dict get $added $mux_name]}]
            }
        }
        set target [tcl::mathfunc::max {*}[dict values $middles]]
        set added [dict create]
        set before [dict create]
        foreach mux_name $mux_names {
            set pad [expr {$target - [dict get $middles $mux_name]}]
            set count [pad_count $pad]
            if {$pad < $tolerance || $count < 1} continue
            insert_pads [list [find_iterm $mux_name/A1]] $count $::pad_cell
            dict set added $mux_name $count
            dict set before $mux_name [dict get $middles $mux_name]
        }
        if {![dict size $added]} break
    }
    puts [format "clock_tree: pad buffer delay %.3f ns" $::pad_delay]
}
