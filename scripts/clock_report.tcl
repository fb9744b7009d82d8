# ------------------------------------------------------------------
# clock_report.tcl
# Skew and insertion delay of the rlm clock trees
# ------------------------------------------------------------------
# openroad -exit scripts/clock_report.tcl, from the repository root.
# CLOCK_DB names the database (default FLOW_OUT/cts.odb), which is
# extracted if it holds routed wires and estimated otherwise. The limits
# are the specification's and can be overridden by CLOCK_SKEW_LIMIT
# and CLOCK_INSERTION_LIMIT, and CLOCK_CASE names a bad case that is
# sourced on the loaded database. Each mode is timed in its own session,
# started from this script with CLOCK_MODE set, because case analysis
# cannot be undone in one session.

set skew_limit      [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 2.7}]
set flow_out        [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/rlm"}]
set database        [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$flow_out/cts.odb"}]

# Root mux of each domain, the clock at that root in each mode
set roots {
    dsp u_clkctl_dsp/u_mux/u_cell
    rx  u_clkctl_rx/u_mux/u_cell
    apb u_clkmux_apb/u_cell
}
set mode_clocks {
    func    {dsp dsp_clk rx rx_clk apb apb_clk}
    capture {dsp dsp_clk rx rx_clk}
    shift   {dsp scan_clk rx scan_clk apb scan_clk}
}

# ---------------------------------------------------------------
# One mode, in a session of its own
# ---------------------------------------------------------------
# Prints one line per domain: SINKS mode domain clock count root min max.
if {[info exists ::env(CLOCK_MODE)]} {
    set mode $::env(CLOCK_MODE)
    source flow/common.tcl
    if {![file exists $database]} {
        error "clock_report: no database $database"
    }
    read_db $database
    if {[info exists ::env(CLOCK_CASE)]} {
        source $::env(CLOCK_CASE)
    }
    set ::clock_tree_built 1
    read_sdc constraints/rlm_$mode.sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_routing

    # Parasitics: extracted where the database holds routed wires
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
        if {![file exists $rules]} {
            error "clock_report: no extraction rules $rules"
        }
        set spef $::env(CLOCK_SPEF)
        if {![file exists $spef]} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $rules
            write_spef $spef
        }
        read_spef $spef
        puts "PARASITICS extracted from the routed wires with [file tail $rules]"
    } else {
        estimate_parasitics -placement
        puts "PARASITICS estimated from placement"
    }

    dict for {domain clock} [dict get $mode_clocks $mode] {
        set root [$block findInst [dict get $roots $domain]]
        if {$root eq "NULL"} {
            error "clock_report: no root mux [dict get $roots $domain]"
        }

        # Sinks: every pin below the root that is not a tree buffer.
        # A net that drives sinks and tree buffers together is mixed.
        set sinks {}
        set mixed 0
        set gated 0
        set gates 0
        set behind_gate [dict create]
        set nets [list [list [[$root findITerm X] getNet] 0]]
        while {[llength $nets]} {
            lassign [lindex $nets 0] net below_gate
            set nets [lrange $nets 1 end]
            set net_sinks 0
            set net_buffers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {$inst eq $root} continue
                set master [[$inst getMaster] getName]
                # An antenna diode on a clock net has no clock pin.
                if {[string match sg13g2_antenna* $master]} continue
                # The tree builder's dummy loads drive nothing and do not count.
                if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [list [$output getNet] $below_gate]
                            incr net_buffers
                        }
                    }
                    continue
                }

                # A functional gate is a sink of its net, and its flops are
                # sinks of the domain, measured through the gate.
                if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [[$inst findITerm GCLK] getNet]
                    if {$output ne "NULL"} {
                        lappend nets [list $output 1]
                    }
                    incr gates
                    incr net_sinks
                    continue
                }
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                if {$below_gate} {
                    dict set behind_gate "[$inst getName]/[[$iterm getMTerm] getName]" 1
                }
                incr gated $below_gate
                incr net_sinks
            }
            if {$net_sinks && $net_buffers} {
                incr mixed
            }
        }
        if {![llength $sinks]} {
            error "clock_report: no sink below the $domain root"
        }

        # Late arrival at the slow corner, from the clock port
        set low 1e9
        set high -1e9
        set low_pin ""
        set high_pin ""
        set gated_low 1e9
        set gated_high -1e9
        foreach name $sinks {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "clock_report: no $clock arrival at $name in $mode"
            }
            if {[dict exists $behind_gate $name]} {
                set gated_low [expr {min($gated_low, $arrival)}]
                set gated_high [expr {max($gated_high, $arrival)}]
            }
            if {$arrival < $low} {
                set low $arrival
                set low_pin $name
            }
            if {$arrival > $high} {
                set high $arrival
                set high_pin $name
            }
        }
        set root_arrival [get_property [get_pins [dict get $roots $domain]/X] arrival_max_rise]
        if {!$gated} {
            set gated_low 0.0
            set gated_high 0.0
        }
        puts [format "SINKS %s %s %s %d %.3f %.3f %.3f %s %s %d %d %d %.3f %.3f" $mode $domain $clock \
                  [llength $sinks] $root_arrival $low $high $low_pin $high_pin $mixed $gates $gated \
                  $gated_low $gated_high]
    }
    exit 0
}

# ---------------------------------------------------------------
# Every mode, and the table
# ---------------------------------------------------------------
if {![file exists $database]} {
    puts "CLOCK FAIL: no database $database"
    exit 1
}
# The first session of a routed database extracts it, the others read
# its SPEF.
set spef_file [file tempfile spef_path clock_report.spef]
close $spef_file
file delete $spef_path
set ::env(CLOCK_SPEF) $spef_path

set rows {}
set parasitics {}
foreach mode [dict keys $mode_clocks] {
    set ::env(CLOCK_MODE) $mode
    set ::env(CLOCK_DB) $database
    if {[catch {exec openroad -no_init -threads 4 -exit [info script] 2>@1} output]} {
        puts $output
        puts "CLOCK FAIL: the $mode session failed"
        file delete $spef_path
        exit 1
    }
    set found 0
    foreach line [split $output \n] {
        if {[string match "SINKS *" $line]} {
            lappend rows [lrange $line 1 end]
            incr found
        }
        if {[string match "PARASITICS *" $line]} {
            lappend parasitics [lrange $line 1 end]
        }
    }
    if {$found != [llength [dict keys [dict get $mode_clocks $mode]]]} {
        puts $output
        puts "CLOCK FAIL: $found of the $mode domains measured"
        file delete $spef_path
        exit 1
    }
}
file delete $spef_path
if {[llength $parasitics] != [llength [dict keys $mode_clocks]] || [llength [lsort -unique $parasitics]] != 1} {
    puts "CLOCK FAIL: the sessions named no parasitics or differing ones ($parasitics)"
    exit 1
}

set failures 0
puts "Clock trees of $database, late arrival at the slow corner (ns)"
puts "Parasitics: [lindex $parasitics 0]"
puts [format "%-8s %-7s %-9s %6s %6s %5s %7s %9s %9s %7s %5s  %s" Mode Domain Clock Sinks Gated Gates Root \
          Earliest Insertion Skew Mixed Verdict]
proc judge {skew insertion {mixed 0}} {
    global skew_limit insertion_limit failures
    set verdict ok
    if {$skew > $skew_limit || $insertion > $insertion_limit || $mixed > 0} {
        set verdict FAIL
        incr failures
    }
    return $verdict
}
foreach row $rows {
    lassign $row mode domain clock count root low high low_pin high_pin mixed gates gated
    set skew [expr {$high - $low}]
    puts [format "%-8s %-7s %-9s %6d %6d %5d %7.3f %9.3f %9.3f %7.3f %5d  %s" $mode $domain $clock $count \
              $gated $gates $root $low $high $skew $mixed [judge $skew $high $mixed]]
}

# In shift, scan_clk reaches the scan flops through all three trees.
set low 1e9
set high -1e9
set count 0
foreach row $rows {
    lassign $row mode domain clock sinks root earliest latest
    if {$mode ne "shift"} continue
    set low [expr {min($low, $earliest)}]
    set high [expr {max($high, $latest)}]
    incr count $sinks
}
set skew [expr {$high - $low}]
puts [format "%-8s %-7s %-9s %6d %6s %5s %7s %9.3f %9.3f %7.3f %5s  %s" shift all scan_clk $count - - - \
          $low $high $skew - [judge $skew $high]]
puts "Limits: skew $skew_limit ns, insertion $insertion_limit ns, no mixed tree net"

foreach row $rows {
    lassign $row mode domain clock count root low high low_pin high_pin
    puts [format "  %-8s %-4s earliest %s, latest %s" $mode $domain $low_pin $high_pin]
}

# Gated sinks alone, clocked through their gates
puts [format "%-8s %-7s %6s %5s %9s %9s" Mode Domain Gated Gates Earliest Latest]
foreach row $rows {
    lassign $row mode domain clock count root low high low_pin high_pin mixed gates gated gated_low gated_high
    if {$gated} {
        puts [format "%-8s %-7s %6d %5d %9.3f %9.3f" $mode $domain $gated $gates $gated_low $gated_high]
    } else {
        puts [format "%-8s %-7s %6d %5d %9s %9s" $mode $domain 0 $gates - -]
    }
}

if {$failures} {
    puts "CLOCK FAIL: $failures rows over the limits"
    exit 1
}
puts "CLOCK PASS"
