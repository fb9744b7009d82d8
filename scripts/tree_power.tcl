# ------------------------------------------------------------------
# tree_power.tcl
# Clock tree power of rlm by part and domain
# ------------------------------------------------------------------
# openroad -exit scripts/tree_power.tcl, from the repository root, with
# TREE_DB (default FLOW_OUT/cts.odb) and TREE_DUTY (a TSV of gate
# instance and enable duty). TREE_CASE names a bad case that is sourced
# on the loaded database.

set flow_out  [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/rlm"}]
set database  [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : "$flow_out/cts.odb"}]
set duty_file [expr {[info exists ::env(TREE_DUTY)] ? $::env(TREE_DUTY) : ""}]

proc fail {message} {
    puts "TREE POWER FAIL: $message"
    exit 1
}

if {![file exists $database]} {
    fail "no database $database"
}

# ---------------------------------------------------------------
# Typical corner, functional mode
# ---------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
               RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_db $database
if {[info exists ::env(TREE_CASE)]} {
    source $::env(TREE_CASE)
}
set ::clock_tree_built 1
read_sdc constraints/rlm_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------
# Enable duty of the functional gates
# ---------------------------------------------------------------
set duties [dict create]
if {$duty_file eq ""} {
    puts "tree_power: no TREE_DUTY given, every gate is taken as always enabled (duty 1.0)"
} else {
    if {![file exists $duty_file]} {
        fail "no duty file $duty_file"
    }
    set channel [open $duty_file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [split $line \t]
        lassign $fields name duty
        if {[llength $fields] != 2 || ![string is double -strict $duty] || $duty < 0.0 || $duty > 1.0} {
            if {$number == 1 && ![string is double -strict $duty]} continue
            fail "$duty_file line $number is not instance and duty: $line"
        }
        if {[$block findInst $name] eq "NULL"} {
            fail "$duty_file line $number names no instance: $name"
        }
        dict set duties $name $duty
    }
    close $channel
    puts "tree_power: [dict size $duties] gate duties read from $duty_file"
}

# ---------------------------------------------------------------
# Clock network by part
# ---------------------------------------------------------------
set roots {
    dsp u_clkctl_dsp/u_mux/u_cell
    rx  u_clkctl_rx/u_mux/u_cell
    apb u_clkmux_apb/u_cell
}
set ports {
    dsp_clk  dsp
    rx_clk   rx
    apb_clk  apb
    scan_clk scan
}
set parts {wire upper leaf pad dummy control gate register sram}
set part_titles {
    wire     "Wire repeaters (clkwire_*)"
    upper    "Upper tree buffers"
    leaf     "Leaf buffers"
    pad      "Pads (clkpad_*)"
    dummy    "Dummy loads (clkload*)"
    control  "Controllers and root muxes"
    gate     "Functional gates (u_gate_*)"
    register "Register clock pins"
    sram     "SRAM clock pins"
}
set domains {dsp rx apb scan}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

# A buffer whose output drives a register, SRAM or gate is a leaf.
proc drives_sinks {inst} {
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
                return 1
            }
        }
    }
    return 0
}

set found [dict create]
set more_pins [dict create]
set root_inputs {}
set gate_of [dict create]
set unclassified {}

# Walks the clock nets from start, records each cell as part and
# domain, and stops at the instances in stop. Cells behind a gate
# carry that gate in gate_of.
proc walk {nets domain stop gate} {
    global found gate_of unclassified roots more_pins
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            # Hierarchy ends at the last slash that is not escaped.
            regsub {^.*[^\\]/} $name {} base
            set pin [[$iterm getMTerm] getName]
            if {$name in $stop} {
                lappend ::root_inputs [list $name $pin $domain]
                continue
            }
            set master [$inst getMaster]
            if {[dict exists $found $name]} {
                # An SRAM has a clock pin on each port, of either domain.
                if {[$master isBlock] && [string match *CLK $pin]} {
                    dict lappend more_pins $name [list $pin $domain]
                }
                continue
            }
            set next {}
            set below $gate
            if {[$master isBlock]} {
                if {![string match *CLK $pin]} {
                    lappend unclassified "$name/$pin (SRAM pin on a clock net)"
                    continue
                }
                set part sram
            } elseif {[is_gate $inst]} {
                if {$pin ne "CLK"} {
                    lappend unclassified "$name/$pin (gate enable on a clock net)"
                    continue
                }
                if {[string match u_clkctl_* $name]} {
                    set part control
                } elseif {[regexp {(^|[/.])u_gate_} $name]} {
                    set part gate
                    set below $name
                } else {
                    lappend unclassified "$name ([$master getName], gate of no known kind)"
                    continue
                }
                set next [output_nets $inst]
            } elseif {[$master isSequential]} {
                if {![string match *CLK* $pin] && ![string match GATE* $pin]} {
                    lappend unclassified "$name/$pin (register data pin on a clock net)"
                    continue
                }
                set part register
            } elseif {$name in [dict values $roots]} {
                set part control
                set next [output_nets $inst]
            } elseif {[is_buffer $inst]} {
                if {[string match clkwire_* $base]} {
                    set part wire
                } elseif {[string match clkpad_* $base]} {
                    set part pad
                } elseif {[string match clkload* $base]} {
                    set part dummy
                } elseif {[string match clkbuf_* $base]} {
                    set part [expr {[drives_sinks $inst] ? "leaf" : "upper"}]
                } else {
                    lappend unclassified "$name ([$master getName], buffer of no known kind)"
                    continue
                }
                set next [output_nets $inst]
            } else {
                lappend unclassified "$name/$pin ([$master getName])"
                continue
            }
            set pins [list $pin]
            foreach net $next {
                foreach output [$net getITerms] {
                    if {[$output getInst] eq $inst && [$output isOutputSignal]} {
                        lappend pins [[$output getMTerm] getName]
                    }
                }
            }
            dict set found $name [list $part $domain $pins]
            if {$gate ne ""} {
                dict set gate_of $name $gate
            }
            if {[llength $next]} {
                walk $next $domain $stop $below
            }
        }
    }
}

set root_names [dict values $roots]
foreach {port domain} $ports {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        fail "no net on clock port $port"
    }
    walk [list $net] $domain $root_names ""
}
foreach {domain root} $roots {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        fail "no root mux $root"
    }
    dict set found $root [list control $domain {X}]
    walk [output_nets $inst] $domain {} ""
}

if {[llength $unclassified]} {
    foreach entry [lrange $unclassified 0 19] {
        puts "tree_power: unclassified $entry"
    }
    fail "[llength $unclassified] clock network cells of no known part"
}
foreach gate [dict keys $duties] {
    if {![dict exists $found $gate] || [lindex [dict get $found $gate] 0] ne "gate"} {
        fail "$gate of the duty file is no functional gate on a clock tree"
    }
}

# ---------------------------------------------------------------
# Activity
# ---------------------------------------------------------------
# The power engine would carry the clocks through the root muxes by
# their function, weighted by the select's duty, so every pin of the
# network is set here: two transitions a period of its clock, scaled
# below a gate by the gate's enable duty. Data pins are held still, so
# that a sequential cell's internal power is that of its clock pin.
set_power_activity -global -density 0.0 -duty 0.5
set periods [dict create]
foreach {domain clock} {dsp dsp_clk rx rx_clk apb apb_clk scan scan_clk} {
    dict set periods $domain [get_property [get_clocks $clock] period]
}
set per_second [expr {1.0 / [sta::time_ui_sta 1.0]}]
set pins_set 0
set sink_pins [dict create]
dict for {name entry} $found {
    lassign $entry part domain pins
    set scale 1.0
    if {[dict exists $gate_of $name]} {
        set gate [dict get $gate_of $name]
        if {[dict exists $duties $gate]} {
            set scale [dict get $duties $gate]
        }
    }
    set density [expr {2.0 * $scale / [dict get $periods $domain] * $per_second}]
    foreach pin $pins {
        set sta_pin [sta::find_pin $name/$pin]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            fail "no timing pin $name/$pin"
        }
        sta::set_power_pin_activity $sta_pin $density 0.5
        incr pins_set
    }
    dict set sink_pins $name $pins
    dict set found $name [list $part $domain $scale]
}
dict for {name entries} $more_pins {
    foreach entry $entries {
        lassign $entry pin domain
        set density [expr {2.0 / [dict get $periods $domain] * $per_second}]
        sta::set_power_pin_activity [sta::find_pin $name/$pin] $density 0.5
        dict lappend sink_pins $name $pin
        incr pins_set
    }
}
foreach entry $root_inputs {
    lassign $entry name pin domain
    set density [expr {2.0 / [dict get $periods $domain] * $per_second}]
    sta::set_power_pin_activity [sta::find_pin $name/$pin] $density 0.5
    incr pins_set
}
puts "tree_power: clock activity set on $pins_set pins"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
set totals [dict create]
set counts [dict create]
foreach part $parts {
    foreach domain $domains {
        dict set totals $part $domain 0.0
        dict set counts $part $domain 0
    }
}
dict for {name entry} $found {
    lassign $entry part domain scale
    set power [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
    lassign $power internal switching leakage total
    if {$part in {register sram}} {
        # Only the clock side of a sequential cell belongs to the tree.
        set watts [expr {$internal * $scale}]
    } else {
        set watts [expr {($internal + $switching) * $scale + $leakage}]
    }
    dict set totals $part $domain [expr {[dict get $totals $part $domain] + $watts}]
    dict set counts $part $domain [expr {[dict get $counts $part $domain] + 1}]
}

proc print_row {title values count} {
    set row 0.0
    foreach value $values {
        set row [expr {$row + $value}]
    }
    puts [format "%-32s %s %9.3f %7s" $title [join [lmap value $values {format %8.3f $value}] " "] $row $count]
}

proc add_rows {parts} {
    global totals domains
    return [lmap domain $domains {
        set sum 0.0
        foreach part $parts {
            set sum [expr {$sum + [dict get $totals $part $domain] * 1e3}]
        }
        set sum
    }]
}

puts ""
puts "Clock tree power of $database, typical corner, func mode (mW)"
puts [format "%-32s %8s %8s %8s %8s %9s %7s" Part dsp rx apb scan Total Cells]
set tree_parts {wire upper leaf pad dummy control gate}
foreach part $parts {
    set count 0
    foreach domain $domains {
        incr count [dict get $counts $part $domain]
    }
    print_row [dict get $part_titles $part] [add_rows [list $part]] $count
    if {$part eq [lindex $tree_parts end]} {
        print_row "Tree" [add_rows $tree_parts] ""
    }
}
print_row "Total" [add_rows $parts] ""
# Slowest clock pin of a register or SRAM
set worst_slew 0.0
set worst_pin ""
dict for {name entry} $found {
    lassign $entry part
    if {$part ni {register sram}} continue
    foreach pin [dict get $sink_pins $name] {
        set slew [get_property [sta::find_pin $name/$pin] slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name/$pin
        }
    }
}
puts [format "Clock pin slew, typical corner: worst %.1f ps at %s" [expr {$worst_slew * 1e3}] $worst_pin]
puts "Gated activity: [expr {$duty_file eq "" ? "every gate at duty 1.0" : "duties of $duty_file"}]"
puts "Sinks: internal power with data pins held, SRAM enables at duty 0.5"
puts "TREE POWER PASS"
