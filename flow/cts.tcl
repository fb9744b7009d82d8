# ------------------------------------------------------------------
# cts.tcl
# Clock trees and post-tree timing repair of rlm
# ------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl
set_thread_count [expr {[info exists ::env(CTS_THREADS)] ? $::env(CTS_THREADS) : 8}]
open_stage placed
set_routing
set_repair_rules

set root_muxes {u_clkctl_dsp/u_mux/u_cell u_clkctl_rx/u_mux/u_cell u_clkmux_apb/u_cell}
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------
# The tree builder gives macros a short tree of their own, which
# clocked the SRAMs 1.4 ns before the registers. Their pins are taken
# off the roots here and joined to the register trees after them.
set macro_clock_pins [detach_macro_clocks $root_muxes]

# ---------------------------------------------------------------
# Wires ahead of the roots
# ---------------------------------------------------------------
# The ports' wires to the controllers and muxes are up to 2.4 mm long.
# Unbuffered, they cost up to 1.5 ns before the rx root.
set repeater_spacing 800.0
foreach port {dsp_clk rx_clk apb_clk} {
    set loads {}
    foreach iterm [[$block findNet $port] getITerms] {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    buffer_clock_wire $port $loads $repeater_spacing sg13g2_buf_16 clkwire_$port 500.0
}
foreach mux $root_muxes name {dsp rx apb} {
    buffer_clock_wire scan_clk [list $mux/A1] $repeater_spacing sg13g2_buf_16 clkwire_scan_$name
}

set root_nets {}
foreach mux $root_muxes {
    lappend root_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
}

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# Each functional gate's clock net gets a tree of its own, and the
# gate's clock pin is a sink of its domain's tree.
set gated_nets {}
set clock_nets {}
foreach name {dsp_clk rx_clk apb_clk scan_clk} {
    lappend clock_nets [$block findNet $name]
}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && ![string match u_clkctl_* [$inst getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
            lappend clock_nets $net
        }
    }
}
puts "cts: [llength $gated_nets] gated clock nets"

# The Liberty fanout limit of 8 binds the tree too, so leaf clusters
# hold at most 8 sinks. The builder balances with buf_4 leaves and
# buf_16 above them, and each buffer is sized to its load afterwards.
# Buffers stand up to 600 um apart, which takes a level off the 300 um
# tree; the nets that this leaves over the fanout limit are split after
# the tree. Dummy loads are left out, since trim_early_registers pads
# the early clusters instead. The non-default rule is left off, since
# repair_timing on a tree that carries it can stop with ODB-0445.
# The names go in as one string, since a Tcl list would escape the
# backslashes of their brackets and the tree builder would find no net.
clock_tree_synthesis -clk_nets [join [concat $root_nets $gated_nets] " "] \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -sink_clustering_levels 2 \
    -distance_between_buffers 600 \
    -dont_use_dummy_load \
    -apply_ndr none

# The spare flops and clock gates become dont-touch only now, since the
# tree builder stops on a dont-touch flop (ODB-0370). Their clock pins
# are tied, so no tree reaches them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The tree's root buffer stands in the middle of its sinks, up to 830 um
# from the mux, which drove that wire alone (0.47 ns of slew at the dsp
# root). The tree builder skips a root net that a buffer drives, so
# that wire is repeated after the tree.
foreach mux $root_muxes net $root_nets {
    set loads {}
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    buffer_clock_wire $net $loads $repeater_spacing sg13g2_buf_16 clkwire_[lindex [split $mux /] 0]
}

attach_macro_clocks $macro_clock_pins 8
separate_mixed_nets $root_muxes

foreach mux $root_muxes {
    lappend clock_nets [[[$block findInst $mux] findITerm X] getNet]
}
split_wide_nets $clock_nets 8

# Tree nets across the SRAM rows (clock_tree.tcl): loads parted from
# their driver by a row move to a net of the same level on their side.
set walled [walled_tree_edges $root_muxes]
puts "cts: [llength $walled] tree wires across an SRAM row before"
unwall_tree_nets $root_muxes 8
set walled [walled_tree_edges $root_muxes]
puts "cts: [llength $walled] tree wires across an SRAM row after"
foreach edge $walled {
    puts "cts: across a row: $edge"
}

# ---------------------------------------------------------------
# Buffer sizes
# ---------------------------------------------------------------
# The tree builder gives a level one cell whatever its load. Every
# buffer below the ports, wire repeaters and pads included, takes the
# smallest cell that drives its load within the slew targets.
place_gate_drivers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
size_tree_buffers $clock_nets $::leaf_slew $::leaf_limits $::inner_slew $::inner_limits

# ---------------------------------------------------------------
# Balance
# ---------------------------------------------------------------

# The registers' window is kept within 0.35 ns, so that the three trees
# still fit the 0.6 ns skew limit together in shift once routed (run 6:
# 0.49 ns at placement became 0.55 ns routed on dsp_clk). Below the
# muxes the trees are the same in every mode, so shift serves for all.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_se]
estimate_parasitics -placement
tap_gates_early $root_muxes 8 1
separate_mixed_nets $root_muxes
pull_in_latest $root_muxes 0.03
trim_early_registers $root_muxes 0.35
estimate_parasitics -placement
# A register that writes two SRAMs (the combiner's accumulator address)
# may sit 800 um from one of them, so only leaf buffers within 200 um of
# the clock pin are taken.
align_macro_clocks $root_muxes 8 200.0
separate_mixed_nets $root_muxes
balance_shift $root_muxes 0.05

# Each synchronizer's two stages on one clock net (clock_tree.tcl)
lassign [join_sync_clocks 8] joined left
if {[llength $left]} {
    puts "cts: [llength $left] synchronizer bits keep their stages on different clock nets"
}

# SRAM clock pins and pads joined leaf nets after the sizes were set.
grow_tree_buffers $clock_nets $::leaf_slew $::inner_slew [dict keys $::inner_limits]

estimate_parasitics -placement
lassign [worst_sink_slew $clock_nets] slew pin
puts [format "cts: worst clock pin slew %.3f ns at the slow corner, %s" $slew $pin]

set wide [wide_tree_nets $clock_nets 8]
puts "cts: [llength $wide] tree nets over a fanout of 8"
if {[llength $wide]} {
    error "cts: tree nets over the fanout limit: [lrange $wide 0 9]"
}

set mixed [llength [mixed_tree_nets $root_muxes]]
puts "cts: $mixed mixed tree nets"
if {$mixed} {
    error "cts: $mixed tree nets drive sinks and tree buffers together"
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_se]

# Port budgets count from the mean arrival at the registers, which
# exists only once the tree is built and balanced: read the
# constraints again.
read_constraints
set_repair_rules
estimate_parasitics -placement

proc report_slacks {title} {
    puts "cts: $title"
    foreach {delay corner} {max slow min fast} {
        foreach group {dsp_clk rx_clk apb_clk scan_clk} {
            set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] \
                           -group_path_count 1]
            set slack -
            if {[llength $worst]} {
                set slack [format %.3f [get_property [lindex $worst 0] slack]]
            }
            puts [format "cts: %-5s %-4s %-9s worst slack %s" \
                      [expr {$delay eq "max" ? "setup" : "hold"}] $corner $group $slack]
        }
    }
    report_tns
}
report_slacks "after the tree"

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0.05

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slacks "after repair"

save_stage cts
