# ------------------------------------------------------------------
# handoff.tcl
# Parasitics, constraints and timing views of the final rlm
# ------------------------------------------------------------------
# openroad -exit flow/handoff.tcl, from the repository root, with
# HANDOFF_STEP (spef, sdc or view), HANDOFF_CORNER and, for sdc and
# view, HANDOFF_MODE. HANDOFF_DB replaces FLOW_OUT/final.odb, and
# HANDOFF_PARASITICS=placement estimates the wires of a database that
# is not yet routed in place of reading the corner's SPEF. The view
# step writes the raw view and its flat figures to FLOW_OUT/handoff_raw.

set flow_out   [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/rlm"}]
set database   [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$flow_out/final.odb"}]
set parasitics [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "spef"}]
set step       $::env(HANDOFF_STEP)
set corner     $::env(HANDOFF_CORNER)
set handoff    $flow_out/handoff
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $handoff

if {$step ni {spef sdc view}} {
    error "handoff: unknown step $step"
}
if {$corner ni {slow fast}} {
    error "handoff: unknown corner $corner"
}
if {$parasitics ni {spef placement}} {
    error "handoff: unknown parasitics $parasitics"
}
if {![file exists $database]} {
    error "handoff: no database $database"
}

# Write to a temporary name, then rename, so that a failed step
# leaves no file behind that looks finished.
proc publish {path} {
    if {![file exists $path.tmp] || [file size $path.tmp] == 0} {
        error "handoff: $path was not written"
    }
    file rename -force $path.tmp $path
    puts "handoff: wrote $path ([file size $path] bytes)"
}

# ---------------------------------------------------------------
# Parasitics per corner
# ---------------------------------------------------------------
# The platform's rules hold one nominal RC model. The slow corner's
# capacitance is scaled up by 12 % and the fast corner's down by 12 %,
# as the sign-off extraction does. Extraction drops the router's
# patches in this session, which is never saved.
if {$step eq "spef"} {
    read_db $database
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {!$routed} {
        error "handoff: $database has no detailed routing"
    }

    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -corner 0
    set capacitance_factor [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
    set spef $handoff/rlm_$corner.spef
    file delete $spef.tmp
    write_spef $spef.tmp

    if {![file exists $spef.tmp]} {
        error "handoff: extraction wrote no SPEF"
    }
    # grep exits 1 on no match, which leaves the count at zero.
    if {[catch {exec grep -c {^\*D_NET } $spef.tmp} extracted]} {
        set extracted 0
    }
    puts "handoff: $routed routed signal nets, $extracted in the $corner SPEF"
    if {!$extracted} {
        error "handoff: the $corner SPEF holds no net"
    }
    publish $spef
    exit 0
}

# ---------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------
# One corner per session: with both loaded, write_timing_model gives
# the fast view the slow corner's clock-to-output.
set mode $::env(HANDOFF_MODE)
if {![file exists constraints/rlm_$mode.sdc]} {
    error "handoff: no constraints for mode $mode"
}

# Bad case of make handoff-compare-bad only: HANDOFF_BOTH_CORNERS names
# a file, and the raw view of the corner is written there from a
# session that holds both corners, as a flow that loads every corner
# writes it. Nothing is published.
if {[info exists ::env(HANDOFF_BOTH_CORNERS)]} {
    set file [open flow/common.tcl]
    regexp {set sram_macros \{([^\}]*)\}} [read $file] -> sram_macros
    close $file
    define_corners slow fast
    foreach {name cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
        read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
        foreach macro $sram_macros {
            read_liberty -corner $name $sram_dir/lib/${macro}_$srams.lib
        }
    }
    read_db $database
    foreach name {slow fast} {
        read_spef -corner $name $handoff/rlm_$name.spef
    }
    set ::clock_tree_built 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc constraints/rlm_$mode.sdc
    set view $::env(HANDOFF_BOTH_CORNERS)
    file mkdir [file dirname $view]
    # With both corners loaded, write_timing_model takes the corner as
    # its -scene and refuses to run without it (STA-0103).
    write_timing_model -scene $corner -library_name rlm_${mode}_$corner -cell_name rlm $view.tmp
    publish $view
    exit 0
}

set corner_files [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_[lindex $corner_files 0].lib

# The macros are those that every stage reads, listed in common.tcl.
set file [open flow/common.tcl]
regexp {set sram_macros \{([^\}]*)\}} [read $file] -> sram_macros
close $file
if {![info exists sram_macros] || ![llength $sram_macros]} {
    error "handoff: no macro list in flow/common.tcl"
}
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_[lindex $corner_files 1].lib
}
read_db $database

# ---------------------------------------------------------------
# Extracted wires of the corner
# ---------------------------------------------------------------
# Read ahead of the constraints, so that the budgets' reference pins
# are chosen from the extracted clock arrivals.
if {$parasitics eq "spef"} {
    set spef $handoff/rlm_$corner.spef
    if {![file exists $spef]} {
        error "handoff: no SPEF $spef"
    }
    read_spef $spef
    report_parasitic_annotation
}

# ---------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------
# The raw view is written without the ports' driving cell, since
# write_timing_model counts the clock port's driver into every arc.
# The committed SDC is read with set_driving_cell held back, so that
# constraints/ stays as the sign-off reads it, and the held commands
# are applied once the raw view is written.
set ::clock_tree_built 1
set held_drivers {}
if {$step eq "view"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        lappend ::held_drivers $args
    }
}
read_sdc constraints/rlm_$mode.sdc
if {$step eq "view"} {
    puts "handoff: [llength $held_drivers] set_driving_cell commands held back from the raw view"
}

# Estimated wires need the clocks, since clock nets take their own RC.
if {$parasitics eq "placement"} {
    puts "handoff: wires estimated from placement, not extracted"
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------
# Constraints file of the mode, at the slow corner
# ---------------------------------------------------------------
# The committed files are not copied, since they need the project's
# Tcl and the sign-off helpers that they source.
if {$step eq "sdc"} {
    set sdc $handoff/rlm_$mode.sdc
    write_sdc -no_timestamp $sdc.tmp
    publish $sdc
    exit 0
}

# ---------------------------------------------------------------
# Raw view of the mode and corner
# ---------------------------------------------------------------
# write_timing_model leaves the SDC's derates out, so this view only
# gives the structure and the starting values of the published late
# and early views (scripts/derate_views.py).
set raw_dir $flow_out/handoff_raw
file mkdir $raw_dir
set view $raw_dir/rlm_${mode}_$corner.lib
write_timing_model -library_name rlm_${mode}_$corner -cell_name rlm $view.tmp
set file [open $view.tmp]
set text [read $file]
close $file
if {![regexp {cell *\(\s*"?rlm"?\s*\)} $text]} {
    error "handoff: $view.tmp holds no cell rlm"
}

# The view is read back in a session of its own, since this one holds
# the design rlm, and checked against the netlist's ports.
set ::env(LIBERTY_VIEW) $view.tmp
set ::env(LIBERTY_MODE) $mode
if {[catch {exec [info nameofexecutable] -no_init -exit scripts/check_liberty.tcl 2>@1} result]} {
    puts $result
    error "handoff: $view.tmp is refused"
}
puts $result
if {![regexp -line {^LIBERTY PASS$} $result]} {
    error "handoff: no verdict from the check of $view.tmp"
}

# ---------------------------------------------------------------
# Flat figures of every arc of the raw view
# ---------------------------------------------------------------
# With the SDC's drivers and derates, at every point of each table
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
foreach arguments $held_drivers {
    set_driving_cell {*}$arguments
}
report_worst_slack -max
report_worst_slack -min

source scripts/view_figures.tcl
set figures $raw_dir/flat_${mode}_$corner.tsv
write_figures $figures $mode $corner [list flat [take_figures [view_arcs $view.tmp] flat table]]
publish $view
