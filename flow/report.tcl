# ------------------------------------------------------------------
# report.tcl
# Placed timing, area and checks of rlm
# ------------------------------------------------------------------
# Clocks are ideal until the tree is built. Setup is reported at the
# slow corner, hold at the fast corner, with the SDC's 5 % derates and
# uncertainties. Any failed check ends the run with an error.

source flow/common.tcl
open_stage placed
set_routing
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $flow_out/reports
file mkdir $reports
set failures {}

# ---------------------------------------------------------------
# Timing per clock
# ---------------------------------------------------------------
proc slack_table {delay scene} {
    set lines {}
    foreach group {dsp_clk rx_clk apb_clk scan_clk {path delay} asynchronous} {
        set worst [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} {
            lappend lines [format "  %-14s %9s %10s %6s" $group - - 0]
            continue
        }
        # Path ends live only until the next search.
        set worst_slack [get_property [lindex $worst 0] slack]
        set violating [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] \
                           -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $violating {
            set total [expr {$total + [get_property $path slack]}]
        }
        lappend lines [format "  %-14s %9.3f %10.3f %6d" $group $worst_slack $total [llength $violating]]
    }
    return $lines
}

proc worst_paths {delay scene} {
    set lines {}
    foreach group {dsp_clk rx_clk apb_clk scan_clk {path delay}} {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group] \
                          -group_path_count 3 -endpoint_path_count 1] {
            lappend lines [format "  %-10s %8.3f  %s -> %s" [lindex $group 0] [get_property $path slack] \
                               [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]]
        }
    }
    return $lines
}

set setup_table [slack_table max slow]
set hold_table [slack_table min fast]
set setup_paths [worst_paths max slow]
set hold_paths [worst_paths min fast]

# ---------------------------------------------------------------
# Area and utilization
# ---------------------------------------------------------------
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_size * $keepout_size)}]

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
# Endpoints that only a set_max_delay bounds (asynchronous inputs into
# a first stage) count as constrained when a path reaches them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [sta::redirect_string_end]
set unconstrained {}
foreach line [split $listed \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] > 1e20} {
            lappend unconstrained $name
        }
    }
}
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    lappend failures "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
# Timing queries after the checks below have crashed OpenROAD, so the
# tables above are taken first.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

set out [open $reports/placed.txt w]
puts $out "rlm placed: ideal clocks, 5 % OCV derates, setup at slow, hold at fast"
puts $out ""
puts $out [format "Cells            %10d" $cells]
puts $out [format "Cell area        %10.0f um2" $cell_area]
puts $out [format "Macro area       %10.0f um2" $macro_area]
puts $out [format "Core             %10.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
puts $out [format "Utilization      %10.1f %%  (cells and macros over the core less the keep-out)" \
              [expr {100.0 * $utilization}]]
puts $out ""
puts $out "Setup, slow corner (WNS ns, TNS ns, failing endpoints)"
puts $out [join $setup_table \n]
puts $out ""
puts $out "Hold, fast corner (WNS ns, TNS ns, failing endpoints)"
puts $out [join $hold_table \n]
puts $out ""
puts $out "Worst setup paths, slow corner (slack ns, start -> end)"
puts $out [join $setup_paths \n]
puts $out ""
puts $out "Worst hold paths, fast corner"
puts $out [join $hold_paths \n]
puts $out ""
puts $out "Checks"
if {[llength $failures]} {
    foreach failure $failures {
        puts $out "  FAIL $failure"
    }
} else {
    puts $out "  every endpoint constrained, both supplies pass check_power_grid, no supply pin unconnected"
}
close $out
puts [exec cat $reports/placed.txt]

if {[llength $failures]} {
    error "report: [llength $failures] checks failed"
}
