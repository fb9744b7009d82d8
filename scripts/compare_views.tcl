# ------------------------------------------------------------------
# compare_views.tcl
# Port arcs of a timing view and the flat design
# ------------------------------------------------------------------
# openroad -no_init -exit scripts/compare_views.tcl, from the
# repository root, with COMPARE_SIDE (flat or view), COMPARE_MODE,
# COMPARE_CORNER (slow or fast) and COMPARE_OUT, the figures file.
# SIGNOFF_DIR names the sign-off's folder, COMPARE_DB replaces
# FLOW_OUT/final.odb and COMPARE_VIEW FLOW_OUT/handoff/rlm_MODE_CORNER.lib.

source scripts/netlist_ports.tcl

set flow_out    [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/rlm"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/full"}]
set side   $::env(COMPARE_SIDE)
set mode   $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set output $::env(COMPARE_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count 4

proc stop {message} {
    puts "COMPARE FAIL: $message"
    exit 1
}

if {$side ni {flat view}} {
    stop "unknown side $side"
}
if {$mode ni {func shift capture}} {
    stop "unknown mode $mode"
}
if {$corner ni {slow fast}} {
    stop "unknown corner $corner"
}
file delete $output

# Ports compared in each mode, with their clock, from the interfaces
# that the mode times
set compared [dict get {
    func    {elem_data[0] rx_clk apb_pwdata[0] apb_clk ind_ready dsp_clk
             ind_data[0] dsp_clk apb_prdata[0] apb_clk elem_ready rx_clk}
    shift   {scan_si[0] scan_clk scan_so[0] scan_clk}
    capture {elem_data[0] rx_clk ind_ready dsp_clk ind_data[0] dsp_clk elem_ready rx_clk}
} $mode]
set periods {dsp_clk 8.695 rx_clk 16.276 apb_clk 25.0 scan_clk 40.0}

lassign [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
} $corner] cell_corner sram_corner signoff_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib

# ---------------------------------------------------------------
# Figures
# ---------------------------------------------------------------
# Taken between the block's ports with the external delays at zero and
# the port drivers counted, as the view's constraints are defined:
# data port to register less clock port to register, plus the
# library's setup or hold time, without uncertainty. Clock-to-output
# is at the SDC's 20 fF.
proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Worst setup and hold constraint of an input against its clock; the
# start arrival removes the external delay, whatever its reference.
proc input_figures {port clock} {
    set figures {}
    foreach path_delay {max min} arc {setup hold} {
        set worst ""
        foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $path_delay \
                              -group_path_count 50 -endpoint_path_count 1] {
            if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne $clock} continue
            set start [[[$path_end path] start_path] arrival]
            set delay [expr {[$path_end data_arrival_time] - $start}]
            if {$arc eq "setup"} {
                set value [expr {$delay + [$path_end margin] - [$path_end target_clk_delay]}]
            } else {
                set value [expr {[$path_end target_clk_delay] + [$path_end margin] - $delay}]
            }
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
        lappend figures $arc [expr {$worst eq "" ? "none" : [ns $worst]}]
    }
    return $figures
}

proc output_figures {port clock} {
    set worst ""
    foreach path_end [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 10] {
        if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne $clock} continue
        set value [$path_end data_arrival_time]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return [list clock_to_output [expr {$worst eq "" ? "none" : [ns $worst]}]]
}

proc take_figures {label} {
    global compared
    set rows {}
    foreach {port clock} $compared {
        if {[get_property [get_ports $port] direction] eq "input"} {
            set figures [input_figures $port $clock]
        } else {
            set figures [output_figures $port $clock]
        }
        foreach {arc value} $figures {
            lappend rows [list $label $port $clock $arc $value]
        }
    }
    return $rows
}

# ---------------------------------------------------------------
# Flat timing of the sign-off
# ---------------------------------------------------------------
# The sign-off's SPEF and the committed SDC, read as the sign-off reads
# them. No figure is taken unless the session gives the sign-off's worst
# setup and hold slack, and the figures are taken again without the
# SDC's derates, which write_timing_model leaves out of the views.
if {$side eq "flat"} {
    set database [expr {[info exists ::env(COMPARE_DB)] ? $::env(COMPARE_DB) : "$flow_out/final.odb"}]
    set spef $signoff_dir/parasitics/$signoff_corner.spef
    set report $signoff_dir/timing/$mode/$signoff_corner/sta.tsv
    foreach file [list $database $spef $report] {
        if {![file exists $file] || [file size $file] == 0} {
            stop "$file is missing or empty"
        }
    }

    set sign_off {}
    set source [open $report]
    while {[gets $source line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "worst"} {
            dict set sign_off [lindex $fields 1] [lindex $fields 2]
        }
    }
    close $source
    if {![dict exists $sign_off max] || ![dict exists $sign_off min]} {
        stop "$report gives no worst setup and hold slack"
    }

    set file [open flow/common.tcl]
    regexp {set sram_macros \{([^\}]*)\}} [read $file] -> sram_macros
    close $file
    foreach macro $sram_macros {
        read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
    }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/rlm_$mode.sdc

    set problems {}
    foreach path_delay {max min} {
        set slack [format %.6f [expr {[sta::worst_slack_cmd $path_delay] * 1e9}]]
        puts "compare: worst $path_delay slack $slack ns, sign-off [dict get $sign_off $path_delay] ns"
        if {abs($slack - [dict get $sign_off $path_delay]) > 0.0005} {
            lappend problems "worst $path_delay slack $slack ns, the sign-off gives [dict get $sign_off $path_delay] ns"
        }
    }
    if {[llength $problems]} {
        stop "the session does not reproduce the sign-off timing: [join $problems {; }]"
    }

    set rows [take_figures flat]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set rows [concat $rows [take_figures flat_no_ocv]]
}

# ---------------------------------------------------------------
# View on a wrapper instance
# ---------------------------------------------------------------
# rlm stands under a wrapper with the same ports, driven by
# sg13g2_buf_2 and loaded with 20 fF as the SDC does.
if {$side eq "view"} {
    set view [expr {[info exists ::env(COMPARE_VIEW)] ? $::env(COMPARE_VIEW) : "$flow_out/handoff/rlm_${mode}_$corner.lib"}]
    set abstract $flow_out/handoff/rlm.lef
    set netlist $flow_out/handoff/rlm.v
    foreach file [list $view $abstract $netlist] {
        if {![file exists $file] || [file size $file] == 0} {
            stop "$file is missing or empty"
        }
    }
    if {[catch {read_liberty $view} message]} {
        stop "$view does not read: $message"
    }
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $abstract

    set declarations [netlist_ports $netlist]
    set wrapper [file rootname $output]_wrapper.v
    set file [open $wrapper w]
    puts $file "module rlm_wrapper ([join [lmap declaration $declarations {lindex $declaration 1}] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction name high low
        puts $file "  $direction [expr {$high eq {} ? {} : "\[$high:$low\] "}]$name;"
    }
    puts $file "  rlm u_rlm ([join [lmap declaration $declarations {format {.%s(%s)} [lindex $declaration 1] [lindex $declaration 1]}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design rlm_wrapper

    # Environment of the SDC, with the external delays at zero
    dict for {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
    foreach {port clock} $compared {
        if {[get_property [get_ports $port] direction] eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
        }
    }
    set rows [take_figures view]
}

# ---------------------------------------------------------------
# Figures file
# ---------------------------------------------------------------
set missing {}
set file [open $output.tmp w]
foreach row $rows {
    lassign $row label port clock arc value
    puts $file [join [list $mode $corner $label $port $clock $arc $value] "\t"]
    if {$value eq "none"} {
        lappend missing "$label $arc of $port"
    }
}
close $file
if {[llength $missing]} {
    file delete $output.tmp
    stop "no path for [join $missing {, }]"
}
file rename -force $output.tmp $output
puts "compare: [llength $rows] figures in $output"
