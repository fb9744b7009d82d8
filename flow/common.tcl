# ------------------------------------------------------------------
# common.tcl
# Libraries, corners and database access for every stage
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

set flow_out  [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/rlm"}]
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}

# Slow corner for setup, fast corner for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
    read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

proc read_views {} {
    global platform sram_dir sram_macros
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $sram_macros {
        read_lef $sram_dir/lef/$macro.lef
    }
}

proc read_constraints {} {
    read_sdc flow/rlm_flow.sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# The slow Liberty allows 2.5 ns of slew on a cell input. Repair after
# global placement is held to 1 ns, since routed wires added up to
# 1.4 ns to edges that placement had left near the Liberty limit (run 6:
# 3.6 ns in ingest, and a flop output at 1.5 ns on the interpolator's
# critical path). The placer's own timing-driven repair is left at the
# Liberty limit, which it reaches far faster.
proc set_repair_rules {} {
    set_max_transition 1.0 [current_design]
}

proc open_stage {name} {
    read_db $::flow_out/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::flow_out/$name.odb.tmp
    file rename -force $::flow_out/$name.odb.tmp $::flow_out/$name.odb
}

# Macros are found by master and by the wrapper instance in their name.
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master] && [string match "*$wrapper/*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "find_macro: [llength $found] macros match $wrapper"
    }
    return [lindex $found 0]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clamp_to_core {x y {margin 5.0}} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [um [$core xMin]] + $margin), [um [$core xMax]] - $margin)}]
    set y [expr {min(max($y, [um [$core yMin]] + $margin), [um [$core yMax]] - $margin)}]
    return [list $x $y]
}

# First stages of the synchronizers: the stage0 flops of every rlm_sync
# instance, whose paths hierarchical synthesis keeps in module names.
proc sync_first_stages {} {
    set paths {}
    set netlist [open $::flow_out/synth.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^module \\rlm_sync\$rlm\.(\S+)} $line -> path]} {
            lappend paths $path
        }
    }
    close $netlist
    if {![llength $paths]} {
        error "sync_first_stages: no rlm_sync instance in $::flow_out/synth.v"
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {/ . \\ {}} [$inst getName]]
        foreach path $paths {
            if {[string first "$path.stage0" $name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Flops of the clock controllers, which make the capture pulses
proc controller_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_clkctl_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    return $found
}

# A flop has a real reset when no tie cell holds its RESET_B.
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Metal2 is held back most, since crowding it slows the detailed
# router far more than the layers above. The ECO's global route must
# see the same capacities as the first.
proc set_global_routing_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Routing layers, which the database does not keep
proc set_routing {} {
    global min_route_layer max_route_layer
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
}
