# ------------------------------------------------------------------
# view_figures.tcl
# Arc figures of rlm, flat or on a view
# ------------------------------------------------------------------

# Delay tables of every arc, as {pin related type table points values},
# from the text as write_timing_model lays it out. Transition tables
# are left out, and points is empty for a scalar table.
proc view_arcs {path} {
    set arcs {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set source [open $path]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\s*\(\s*(\w+)\s*\)\s*\{} $line -> table template]} {
            if {$type eq "" || [string match *_transition $table]} {
                set table ""
            }
            set points {}
        } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> index]} {
            set points [lmap point [split $index ,] {string trim $point}]
        } elseif {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> values]} {
            lappend arcs [list $pin $related $type $table $points \
                              [lmap value [split $values ,] {string trim $value}]]
            set table ""
        }
    }
    close $source
    return $arcs
}

# Analyses that time each kind of arc: setup and the latest insertion
# late, hold and the earliest insertion early, delays both.
proc arc_analyses {type} {
    switch -- $type {
        setup_rising        { return late }
        hold_rising         { return early }
        max_clock_tree_path { return late }
        min_clock_tree_path { return early }
        rising_edge         { return {late early} }
        combinational       { return {late early} }
    }
    figures_stop "no figure for the arc type $type"
}

proc figures_stop {message} {
    puts "FIGURES FAIL: $message"
    exit 1
}

proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

proc worst {analysis values} {
    if {![llength $values]} {
        return none
    }
    return [ns [tcl::mathfunc::[expr {$analysis eq "late" ? "max" : "min"}] {*}$values]]
}

# ---------------------------------------------------------------
# Setup and hold of an input
# ---------------------------------------------------------------
# Data port to register less clock port to register, plus the check's
# margin, with the start arrival taken out whatever the input delay.
# Every endpoint is taken, since under set_max_delay -ignore_clock_latency
# the order of slack is not that of the figure.
proc constraint_figure {pin clock table analysis} {
    set from [dict get {rise_constraint -rise_from fall_constraint -fall_from} $table]
    set path_delay [dict get {late max early min} $analysis]
    set values {}
    foreach path_end [find_timing_paths $from [get_ports $pin] -to [get_clocks $clock] -path_delay $path_delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne $clock} continue
        set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        if {$analysis eq "late"} {
            lappend values [expr {$delay + [$path_end margin] - [$path_end target_clk_delay]}]
        } else {
            lappend values [expr {[$path_end target_clk_delay] + [$path_end margin] - $delay}]
        }
    }

    # The largest setup and the largest hold requirement
    return [worst late $values]
}

# ---------------------------------------------------------------
# Arrivals at a pin
# ---------------------------------------------------------------
# Latest or earliest arrival of a rise or fall at the pin, launched by
# the given edge of the clock at its port. Paths that start at an
# input delay of the clock carry no clock pin for CRPR, and are left
# out, since on a view they pass the combinational arcs.
proc clock_arrival {pin clock edge analysis {clock_edge rise}} {
    set vertex [lindex [$pin vertices] 0]
    set side [dict get {late max early min} $analysis]
    set edge_time [[sta::find_clock $clock] time $clock_edge]
    set mark [dict get {rise ^ fall v} $clock_edge]
    set values {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> launch launch_mark]
            || $launch ne $clock || $launch_mark ne $mark || [string match "* crpr_pin null*" [$path tag]]} continue
        lappend values [expr {[$path arrival] - $edge_time}]
    }
    $paths finish
    return [worst $analysis $values]
}

proc output_figure {pin clock table analysis} {
    set edge [dict get {cell_rise rise cell_fall fall} $table]
    return [clock_arrival [sta::get_port_pin [get_ports $pin]] $clock $edge $analysis]
}

# Port to port, whatever the constraint on the path. The SDC's hold
# exceptions from and to the ports would hide the earliest delay, so
# they are removed, and these figures are taken after all others.
proc combinational_figure {pin related table analysis} {
    set to [dict get {cell_rise -rise_to cell_fall -fall_to} $table]
    set path_delay [dict get {late max early min} $analysis]
    if {$analysis eq "early"} {
        unset_path_exceptions -hold -from [get_ports $related]
        unset_path_exceptions -hold -to [get_ports $pin]
    }
    set values {}
    foreach path_end [find_timing_paths -from [get_ports $related] $to [get_ports $pin] -path_delay $path_delay \
                          -unconstrained -group_path_count 10 -endpoint_path_count 1] {
        lappend values [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
    }
    return [worst $analysis $values]
}

# ---------------------------------------------------------------
# Insertion delay of a clock
# ---------------------------------------------------------------
# Flat, from the latency report, whose sinks are those that
# write_timing_model takes.
proc flat_insertion {clock table analysis} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 5
    set text [sta::redirect_string_end]
    set edge [dict get {cell_rise rise cell_fall fall} $table]
    set block ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set block "$from $to"
        } elseif {$block eq "$edge $edge" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            return [format %.5f [set $analysis]]
        }
    }
    return none
}

# On a view, the arrival at the instance's clock pin plus the arc
proc view_insertion {clock table analysis value} {
    set edge [dict get {cell_rise rise cell_fall fall} $table]
    set arrival [clock_arrival [get_pins u_rlm/$clock] $clock $edge $analysis $edge]
    if {$arrival eq "none"} {
        return none
    }
    return [format %.5f [expr {$arrival + $value}]]
}

# ---------------------------------------------------------------
# Figures of every arc
# ---------------------------------------------------------------
# Rows {pin related type table analysis load value}. Loads are "sdc"
# for the ports' own load, or "table" for each point of the arc's
# table, the middle of each interval and the SDC's 20 fF, set on every
# output in turn. On a view, the tree arcs need the arc values, as a
# dict from {pin type table analysis}.
proc take_figures {arcs side loads {tree_values {}}} {
    # The path iterators read arrivals as they stand, so the timing is
    # brought up to date first and after each change of load.
    sta::worst_slack_cmd max
    set rows {}
    set load_points {}
    foreach arc $arcs {
        lassign $arc pin related type table points
        foreach analysis [arc_analyses $type] {
            switch -- $type {
                setup_rising - hold_rising {
                    lappend rows [list $pin $related $type $table $analysis - \
                                      [constraint_figure $pin $related $table $analysis]]
                }
                min_clock_tree_path - max_clock_tree_path {
                    if {$side eq "flat"} {
                        set value [flat_insertion $pin $table $analysis]
                    } else {
                        set value [view_insertion $pin $table $analysis \
                                       [dict get $tree_values [list $pin $type $table $analysis]]]
                    }
                    lappend rows [list $pin $related $type $table $analysis - $value]
                }
                default {
                    if {$loads eq "sdc"} {
                        dict lappend load_points sdc [list $pin $related $type $table $analysis]
                    } else {
                        set samples $points
                        foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
                            lappend samples [format %.5f [expr {($low + $high) / 2.0}]]
                        }
                        if {0.020 > [lindex $points 0] && 0.020 < [lindex $points end]} {
                            lappend samples 0.02000
                        }
                        foreach point [lsort -unique $samples] {
                            dict lappend load_points $point [list $pin $related $type $table $analysis]
                        }
                    }
                }
            }
        }
    }

    dict for {load delays} $load_points {
        if {$load ne "sdc"} {
            set_load $load [all_outputs]
            sta::worst_slack_cmd max
        }
        foreach delay $delays {
            lassign $delay pin related type table analysis
            if {$type eq "combinational"} {
                set value [combinational_figure $pin $related $table $analysis]
            } else {
                set value [output_figure $pin $related $table $analysis]
            }
            lappend rows [list $pin $related $type $table $analysis $load $value]
        }
    }
    return $rows
}

# Tab-separated, one figure a line, renamed into place only when no
# figure is missing
proc write_figures {path mode corner groups} {
    set missing {}
    set count 0
    set file [open $path.tmp w]
    foreach {label rows} $groups {
        foreach row $rows {
            lassign $row pin related type table analysis load value
            puts $file [join [list $mode $corner $label $pin [expr {$related eq "" ? "-" : $related}] \
                                  $type $table $analysis $load $value] "\t"]
            incr count
            if {$value eq "none"} {
                lappend missing "$label $analysis $type $table of $pin at load $load"
            }
        }
    }
    close $file
    if {[llength $missing]} {
        file delete $path.tmp
        figures_stop "no path for [join [lrange $missing 0 9] {, }][expr {[llength $missing] > 10 ? " and [expr {[llength $missing] - 10}] more" : ""}]"
    }
    file rename -force $path.tmp $path
    puts "figures: $count in $path"
}
