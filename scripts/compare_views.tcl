# ------------------------------------------------------------------
# compare_views.tcl
# Port arc figures of the flat design or a timing view
# ------------------------------------------------------------------
# openroad -no_init -exit scripts/compare_views.tcl, from the
# repository root, with COMPARE_SIDE (flat or view), COMPARE_MODE,
# COMPARE_CORNER and COMPARE_OUT, the figures file. COMPARE_ARCS is the
# view whose arcs are measured, FLOW_OUT/handoff_raw/rlm_MODE_CORNER.lib
# by default. The flat side reads COMPARE_SPEF, by default the
# sign-off's SPEF under SIGNOFF_DIR, and COMPARE_SIGNOFF=none skips the
# sign-off's slack. The view side times COMPARE_VIEW, or COMPARE_VIEW
# for max and COMPARE_VIEW_EARLY for min analysis. COMPARE_LOADS is sdc
# (20 fF) or table (every point of the arcs' tables).

source scripts/netlist_ports.tcl
source scripts/view_figures.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set flow_out    [setting FLOW_OUT build/flow/rlm]
set signoff_dir [setting SIGNOFF_DIR build/signoff/full]
set side   $::env(COMPARE_SIDE)
set mode   $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set output $::env(COMPARE_OUT)
set loads  [setting COMPARE_LOADS sdc]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if {$side ni {flat view}} {
    figures_stop "unknown side $side"
}
if {$mode ni {func shift capture}} {
    figures_stop "unknown mode $mode"
}
if {$corner ni {slow fast}} {
    figures_stop "unknown corner $corner"
}
if {$loads ni {sdc table}} {
    figures_stop "unknown loads $loads"
}
file delete $output

set arc_view [setting COMPARE_ARCS $flow_out/handoff_raw/rlm_${mode}_$corner.lib]
if {![file exists $arc_view] || [file size $arc_view] == 0} {
    figures_stop "$arc_view is missing or empty"
}
set arcs [view_arcs $arc_view]
if {![llength $arcs]} {
    figures_stop "$arc_view holds no arc"
}
puts "compare: [llength $arcs] arc tables in $arc_view"

lassign [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
} $corner] cell_corner sram_corner signoff_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib

# ---------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------
# The SPEF and the committed SDC, read as the sign-off reads them. No
# figure is taken unless the session gives the sign-off's worst setup
# and hold slack. The figures are taken again without the SDC's
# derates, which write_timing_model leaves out of the views.
if {$side eq "flat"} {
    set database [setting COMPARE_DB $flow_out/final.odb]
    set spef [setting COMPARE_SPEF $signoff_dir/parasitics/$signoff_corner.spef]
    set report [setting COMPARE_SIGNOFF $signoff_dir/timing/$mode/$signoff_corner/sta.tsv]
    foreach file [concat $database $spef [expr {$report eq "none" ? {} : $report}]] {
        if {![file exists $file] || [file size $file] == 0} {
            figures_stop "$file is missing or empty"
        }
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

    if {$report ne "none"} {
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
            figures_stop "$report gives no worst setup and hold slack"
        }
        set problems {}
        foreach path_delay {max min} {
            set slack [format %.6f [expr {[sta::worst_slack_cmd $path_delay] * 1e9}]]
            puts "compare: worst $path_delay slack $slack ns, sign-off [dict get $sign_off $path_delay] ns"
            if {abs($slack - [dict get $sign_off $path_delay]) > 0.0005} {
                lappend problems "worst $path_delay slack $slack ns, the sign-off gives [dict get $sign_off $path_delay] ns"
            }
        }
        if {[llength $problems]} {
            figures_stop "the session does not reproduce the sign-off timing: [join $problems {; }]"
        }
    }

    set groups [list flat [take_figures $arcs flat $loads]]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    lappend groups flat_no_ocv [take_figures $arcs flat $loads]
}

# ---------------------------------------------------------------
# View on a wrapper instance
# ---------------------------------------------------------------
# rlm stands under a wrapper with the same ports, driven by
# sg13g2_buf_2 and loaded with 20 fF as the SDC does. The view must
# hold exactly the arcs that are measured.
if {$side eq "view"} {
    set view [setting COMPARE_VIEW $arc_view]
    set early_view [setting COMPARE_VIEW_EARLY ""]
    set abstract $flow_out/handoff/rlm.lef
    set netlist $flow_out/handoff/rlm.v
    foreach file [concat $view $early_view $abstract $netlist] {
        if {![file exists $file] || [file size $file] == 0} {
            figures_stop "$file is missing or empty"
        }
    }

    set wanted [lsort -unique [lmap arc $arcs {lrange $arc 0 4}]]
    foreach file [concat $view $early_view] {
        set held [lsort -unique [lmap arc [view_arcs $file] {lrange $arc 0 4}]]
        set problems {}
        foreach arc $wanted {
            if {$arc ni $held} {
                lassign $arc pin related type table
                lappend problems "no $type $table arc of $pin[expr {$related eq {} ? {} : " from $related"}] in $file"
            }
        }
        foreach arc $held {
            if {$arc ni $wanted} {
                lassign $arc pin related type table
                lappend problems "$file has a $type $table arc of $pin that $arc_view lacks"
            }
        }
        if {[llength $problems]} {
            figures_stop "[join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]"
        }
    }

    # Tree arcs are not timed through, so their values are added to the
    # clock's arrival at the pin.
    set tree_values {}
    foreach {file analyses} [expr {$early_view eq "" ? [list $view {late early}] : [list $view late $early_view early]}] {
        foreach arc [view_arcs $file] {
            lassign $arc pin related type table points values
            foreach analysis $analyses {
                dict set tree_values [list $pin $type $table $analysis] [lindex $values 0]
            }
        }
    }

    if {$early_view eq ""} {
        set reading [list $view]
    } else {
        set reading [list -max $view -min $early_view]
    }
    if {[catch {
        if {$early_view eq ""} {
            read_liberty $view
        } else {
            read_liberty -max $view
            read_liberty -min $early_view
        }
    } message]} {
        figures_stop "$reading does not read: $message"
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
    dict for {clock period} {dsp_clk 8.695 rx_clk 16.276 apb_clk 25.0 scan_clk 40.0} {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]

    # An input with arcs to two clocks gets an input delay of each, and
    # the crossings between them would give the figures of the other
    # clock's edges.
    set_clock_groups -asynchronous -group dsp_clk -group rx_clk -group apb_clk -group scan_clk
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
    set delayed {}
    foreach arc $arcs {
        lassign $arc pin related type
        if {$type in {setup_rising hold_rising} && [list $pin $related] ni $delayed} {
            set_input_delay 0 -clock $related -add_delay [get_ports $pin]
            lappend delayed [list $pin $related]
        }
    }
    set groups [list view [take_figures $arcs view $loads $tree_values]]
}

write_figures $output $mode $corner $groups
