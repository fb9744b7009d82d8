# ------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, scan, synchronizer and spare targets held against rlm
# ------------------------------------------------------------------
# openroad -exit scripts/check_floorplan.tcl, from the repository root.
# FLOORPLAN_DB may name a later database of the same build folder
# (cts.odb, routed.odb, final.odb) in place of placed.odb.
# FLOORPLAN_CASE may name a Tcl file that alters the loaded design
# before the checks, as the cases under tests/cases/floorplan do.

source flow/common.tcl
set database $flow_out/placed.odb
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
    set database $::env(FLOORPLAN_DB)
}
if {![file exists $database]} {
    puts "FLOORPLAN FAIL: no database $database"
    exit 1
}
puts "check_floorplan: $database"
read_db $database
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts [format "FAIL %-14s %s" $name [join [lrange $problems 0 4] "; "]]
        if {[llength $problems] > 5} {
            puts [format "     %-14s and [expr {[llength $problems] - 5}] more" ""]
        }
    } else {
        puts [format "ok   %s" $name]
    }
}

if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    puts "check_floorplan: case $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
}

# ---------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------
set targets {
    core_utilization 0.54
    core_aspect_ratio 1.25
    keepout_size     200.0
    scan_chain_count 8
    max_route_layer  Metal5
    supply_pin_layer TopMetal1
    spare_reach      175.0
}
set problems {}
dict for {name value} $targets {
    if {[set $name] != $value} {
        lappend problems "$name is [set $name], not $value"
    }
}
verdict settings $problems

# ---------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------
# The floorplan stage records its figures; the tolerance allows for
# snapping the core to whole rows and sites.
set problems {}
set figures [open $flow_out/reports/floorplan.txt]
set floorplan [read $figures]
close $figures
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {abs([dict get $floorplan utilization] - $core_utilization) > $utilization_tolerance} {
    lappend problems "utilization at floorplan [dict get $floorplan utilization]"
}
if {abs([dict get $floorplan core_width] - $core_width) > 0.001 ||
    abs([dict get $floorplan core_height] - $core_height) > 0.001} {
    lappend problems "core changed since the floorplan"
}
if {abs($core_width / $core_height - $core_aspect_ratio) > 0.01} {
    lappend problems [format "aspect ratio %.3f" [expr {$core_width / $core_height}]]
}
verdict outline $problems

# ---------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------
set keepout [odb::Rect]
$keepout init [dbu [expr {[um [$core xMax]] - $keepout_size}]] [[$block getDieArea] yMin] \
    [[$block getDieArea] xMax] [dbu [expr {[um [$core yMin]] + $keepout_size}]]

# Top layer of a wire or via shape
proc box_layer {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getName]
}

proc overlaps {box} {
    global keepout
    return [expr {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
                  [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]}]
}

set problems {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox]]} {
        lappend problems "cell [$inst getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box]} {
                lappend problems "[$net getName] on [box_layer $box]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [$wire getBBox]]} {
        lappend problems "wire of [$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box]} {
                lappend problems "pin [$bterm getName]"
            }
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMax] >= [$keepout yMax]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer $all_metal_layers {
    if {$layer ni $blocked} {
        lappend problems "no routing blockage on $layer"
    }
}
verdict keepout $problems

# ---------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------
set die [$block getDieArea]
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $supply_pin_layer} {
                    lappend problems "$name on $layer"
                }
                continue
            }
            if {$layer ni $signal_layers} {
                lappend problems "$name on $layer"
            }
            set side ""
            if {[$box xMin] == [$die xMin]} { set side west }
            if {[$box xMax] == [$die xMax]} { set side east }
            if {[$box yMax] == [$die yMax]} { set side north }
            if {[$box yMin] == [$die yMin]} { set side south }
            set wanted ""
            dict for {edge patterns} $pin_sides {
                foreach pattern $patterns {
                    if {$wanted eq "" && [string match $pattern $name]} {
                        set wanted $edge
                    }
                }
            }
            if {$side ne $wanted} {
                lappend problems "$name on the [expr {$side eq {} ? {inside} : $side}] edge, not $wanted"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[box_layer $box] eq "TopMetal2"} {
                lappend problems "[$net getName] on TopMetal2"
            }
        }
    }
}
verdict pins $problems

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
set grid [$tech getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni $macro_orients} {
        lappend problems "$name in [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 8} {
    lappend problems "[llength $macros] macros, not 8"
}
verdict macros $problems

# ---------------------------------------------------------------
# Clock controllers
# ---------------------------------------------------------------
# The dsp_clk controller stands in the middle-row gap, at its north
# end, and the rx_clk controller in ingest's part of band A, against the
# middle row, within a controller's size of its planned corner. Their
# flops, gates and root muxes are checked; buffers that repair and the
# tree stage put in their hierarchy may stand elsewhere.
set gap_x0 [um [$core xMin]]
set gap_x1 [um [$core xMax]]
set gap_top 0.0
foreach row [list $middle_lower_row $middle_upper_row] {
    set split [lsearch $row |]
    set west [[find_macro [lindex $row [expr {$split - 1}]]] getBBox]
    set east [[find_macro [lindex $row [expr {$split + 1}]]] getBBox]
    set gap_x0 [expr {max($gap_x0, [um [$west xMax]])}]
    set gap_x1 [expr {min($gap_x1, [um [$east xMin]])}]
    set gap_top [expr {max($gap_top, [um [$west yMax]], [um [$east yMax]])}]
}
set band_a_y1 [um [[[find_macro [lindex $middle_lower_row 0]] getBBox] yMin]]
set rx_x [expr {[um [$core xMin]] + [lindex $rx_controller_inset 0]}]
set rx_y [expr {$band_a_y1 - [lindex $rx_controller_inset 1]}]
set areas [list \
    u_clkctl_dsp/* [list $gap_x0 [expr {$gap_top - 2 * $controller_size}] $gap_x1 $gap_top] \
    u_clkctl_rx/*  [list [expr {$rx_x - $controller_size}] [expr {$rx_y - $controller_size}] \
                        [expr {$rx_x + 2 * $controller_size}] [expr {min($band_a_y1, $rx_y + 2 * $controller_size)}]]]
set problems {}
foreach {pattern area} $areas {
    lassign $area x0 y0 x1 y1
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        if {![[$inst getMaster] isSequential] && ![string match */u_mux/* $name] && ![string match */u_gate/* $name]} continue
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        incr count
        set box [$inst getBBox]
        if {[um [$box xMin]] < $x0 || [um [$box xMax]] > $x1 || [um [$box yMin]] < $y0 || [um [$box yMax]] > $y1} {
            lappend problems "[$inst getName] outside its area"
        }
    }
    if {!$count} {
        lappend problems "no cell matches $pattern"
    }
}
verdict controllers $problems

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------
# Every port that switches meets one buffer and nothing else, placed at
# its pin. The clock ports get their repeaters in the tree stage.
set clock_ports {dsp_clk rx_clk apb_clk scan_clk}
set port_buffer_reach 40.0
set problems {}
set buffered 0
set constant {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms] && [$bterm getIoType] eq "INPUT"} continue
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
        lappend problems "[$bterm getName] meets [llength $iterms] cell pins"
        continue
    }
    set inst [[lindex $iterms 0] getInst]

    # An output that synthesis found constant is driven by a tie cell and
    # never switches.
    if {[$bterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend constant [$bterm getName]
        continue
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend problems "[$bterm getName] meets [[$inst getMaster] getName] [$inst getName]"
        continue
    }
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set distance [um [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2)
                            + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]]
    if {$distance > $port_buffer_reach} {
        lappend problems [format "%s buffer %.0f um from its pin" [$bterm getName] $distance]
        continue
    }
    incr buffered
}
puts "     $buffered ports buffered at their pins, [llength $constant] constant outputs tied: $constant"
verdict port_buffers $problems

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# Each chain is traced from scan_si[i] through SCD and Q to scan_so[i].
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_se]
foreach {domain clock} {dsp dsp_clk rx rx_clk apb apb_clk} {
    foreach cell [all_registers -edge_triggered -clock $clock -cells] {
        set domain_of([[sta::sta_to_db_inst $cell] getName]) $domain
    }
}
set excluded {}
foreach inst [concat [sync_first_stages] [controller_flops]] {
    dict set excluded [$inst getName] 1
}

# Loads of a net, seen through the buffers that repair inserted and the
# delay cells of hold repair
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
            [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                set found [concat $found [loads $out]]
            }
        } else {
            lappend found [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list bterm $bterm]
    }
    return $found
}

set problems {}
set chained 0
set chained_flops [dict create]
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set net [[$block findBTerm "scan_si\[$i\]"] getNet]
    set scan_out "scan_so\[$i\]"
    set domains {}
    set last ""
    set length 0
    set reaches 0
    while {$length <= 100000} {
        set next ""
        foreach entry [loads $net] {
            lassign $entry kind load
            if {$kind eq "bterm"} {
                if {[$load getName] eq $scan_out} {
                    set reaches 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} break
        set name [$next getName]
        dict set chained_flops $name $i
        if {[dict exists $excluded $name]} {
            lappend problems "chain $i passes $name"
        }
        lappend domains [expr {[info exists domain_of($name)] ? $domain_of($name) : "none"}]
        set last $name
        incr length
        set net [[$next findITerm Q] getNet]
    }
    incr chained $length
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1 || $domains eq "none"} {
        lappend problems "chain $i in domains {$domains}"
    }
    if {[dict exists $excluded $last]} {
        lappend problems "chain $i ends on $last"
    } elseif {$last ne "" && ![has_reset [$block findInst $last]]} {
        lappend problems "chain $i ends on $last, which has no reset"
    }
    if {!$reaches} {
        lappend problems "chain $i does not reach $scan_out"
    }
    puts [format "     chain %d: %5d flops in %s, last %s" $i $length $domains $last]
}
# Spare flops stay off the chains; the spares item checks them.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    lappend problems "$chained of $scan_flops scan flops chained"
}
verdict scan $problems

# ---------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------
# The first stage of each synchronizer bit drives the next flop alone,
# with no cell on the net between them, and the two stand side by side.
# 20 um: the flow joins stages 15.4 um apart in a row, 19.1 um a row apart.
set sync_reach 20.0

set expected 0
set netlist [open $flow_out/synth.v]
set inside 0
while {[gets $netlist line] >= 0} {
    if {[string match "module *" $line]} {
        set inside [string match {module \\rlm_sync$*} $line]
    } elseif {$inside && [regexp {^\s+sg13g2_\S+ \\stage0\S*\$_DFF} $line]} {
        incr expected
    }
}
close $netlist

# Flops that a first stage reaches, and the cells on the way
proc next_stages {first} {
    set found {}
    set between {}
    set nets [list [[$first findITerm Q] getNet]]
    for {set count 0} {[llength $nets] && $count < 20} {incr count} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
                continue
            }
            lappend between $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $found $between]
}

set problems {}
if {[catch {sync_first_stages} firsts]} {
    lappend problems $firsts
    set firsts {}
}
set widest [dict create]
set pairs 0
set largest -1.0
set largest_name ""
foreach first $firsts {
    if {![[$first getMaster] isSequential]} continue
    incr pairs
    set plain [string map {\\ {}} [$first getName]]
    if {![regexp {^(.*)/stage0(\[\d+\])?\$} $plain -> path bit]} {
        lappend problems "first stage $plain not named stage0"
        continue
    }
    lassign [next_stages $first] found between
    if {[llength $between]} {
        lappend problems "$path$bit has [join [lmap inst $between {$inst getName}] {, }] between its stages"
    }
    if {[llength $found] != 1} {
        lappend problems "$path$bit reaches [llength $found] flops"
        continue
    }
    set box [$first getBBox]
    set second_box [[lindex $found 0] getBBox]
    set distance [um [expr {(abs([$box xMin] + [$box xMax] - [$second_box xMin] - [$second_box xMax])
                             + abs([$box yMin] + [$box yMax] - [$second_box yMin] - [$second_box yMax])) / 2.0}]]
    set bits 0
    set most 0.0
    if {[dict exists $widest $path]} {
        lassign [dict get $widest $path] bits most
    }
    dict set widest $path [list [incr bits] [expr {max($most, $distance)}]]
    if {$distance > $sync_reach} {
        lappend problems [format "%s stages %.1f um apart" $path$bit $distance]
    }
    if {$distance > $largest} {
        set largest $distance
        set largest_name $path$bit
    }
}
dict for {path entry} $widest {
    puts [format "     %-36s %2d bits, stages %6.1f um apart at most" $path {*}$entry]
}
if {!$pairs || $pairs != $expected} {
    lappend problems "$pairs first stages placed, $expected in the netlist"
}
if {$largest >= 0} {
    puts [format "     %d synchronizer bits, largest distance %.1f um (%s), limit %.1f um" \
              $pairs $largest $largest_name $sync_reach]
}
verdict synchronizers $problems

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Groups are named spare_<group>_<kind>_<index>. Each spare is fixed,
# clear of the macro halos and the keep-out, has every input on a net
# of its own group's tie cells, drives nothing and is on no chain. The
# rows are sampled every 10 um, and each sample must lie within
# spare_reach of the centre of a group that holds each kind.
set sample_step 10.0
set problems {}
set wanted [dict create]
set inputs 0
foreach {name count} $spare_mix {
    dict incr wanted [regsub {_\d+$} [string range $name 7 end] {}] $count
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs $count
        }
    }
}
dict set wanted [string range $spare_tie_cell 7 end] [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

set halo [dbu $macro_halo]
set halo_boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend halo_boxes [list [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc is_spare_tie {inst} {
    return [expr {[string match spare_* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]}]
}

set groups [dict create]
set kind_counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(r\d+c\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} {
        lappend problems "$name is not named spare_<group>_<kind>_<index>"
        continue
    }
    set box [$inst getBBox]
    dict lappend groups $group [list $kind [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                           [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    dict incr kind_counts $kind

    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    foreach entry $halo_boxes {
        lassign $entry macro x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend problems "$name inside the halo of $macro"
        }
    }
    if {[overlaps $box]} {
        lappend problems "$name inside the keep-out"
    }
    if {[dict exists $chained_flops $name]} {
        lappend problems "$name on chain [dict get $chained_flops $name]"
    }

    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                lappend problems "$name/$pin open"
                continue
            }
            set driver [driver_inst $net]
            if {$driver eq "NULL" || ![is_spare_tie $driver] ||
                ![string match "spare_${group}_*" [$driver getName]]} {
                lappend problems "$name/$pin on [$net getName], not a tie net of its group"
            }
            continue
        }
        if {$net eq "NULL"} continue
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
                if {[is_spare_tie $inst] && ![string match "spare_${group}_*" [[$load getInst] getName]]} {
                    lappend problems "$name drives [[$load getInst] getName]"
                }
            }
        }
        if {[is_spare_tie $inst]} {
            if {$loads > $spare_tie_fanout} {
                lappend problems "$name drives $loads pins"
            }
        } elseif {$loads} {
            lappend problems "$name/$pin drives $loads pins"
        }
    }
}

set summary {}
dict for {kind count} $wanted {
    set found [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
    lappend summary "$kind $found"
}
puts "     [dict size $groups] spare groups; cells by kind: [join $summary {, }]"
if {![dict size $groups]} {
    lappend problems "no spare group"
}
dict for {kind count} $kind_counts {
    if {![dict exists $wanted $kind]} {
        lappend problems "$count spares of kind $kind, which the mix does not hold"
    }
}

# Centres of the groups that hold each kind, in bins of spare_reach
set holders [dict create]
dict for {group cells} $groups {
    set x 0.0
    set y 0.0
    set kinds {}
    foreach cell $cells {
        lassign $cell kind cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
        lappend kinds $kind
    }
    set centre [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
    foreach kind [lsort -unique $kinds] {
        dict lappend holders $kind $centre
    }
}
set bin [dbu $spare_reach]
set step [dbu $sample_step]
set largest_all 0.0
set largest_kind {}
foreach kind [dict keys $wanted] {
    if {![dict exists $holders $kind]} {
        lappend problems "no group holds $kind"
        continue
    }
    set centres [dict get $holders $kind]

    # Kinds held by the same groups share one search.
    set key [lsort $centres]
    if {[info exists searched($key)]} {
        lassign $searched($key) largest where
    } else {
        array unset bins
        foreach centre $centres {
            lassign $centre x y
            lappend bins([expr {int($x) / $bin}],[expr {int($y) / $bin}]) $centre
        }
        set largest 0
        set where {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
                set nearest -1
                set bx [expr {$x / $bin}]
                set by [expr {$y / $bin}]
                foreach dx {-1 0 1} {
                    foreach dy {-1 0 1} {
                        if {![info exists bins([expr {$bx + $dx}],[expr {$by + $dy}])]} continue
                        foreach centre $bins([expr {$bx + $dx}],[expr {$by + $dy}]) {
                            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                            if {$nearest < 0 || $distance < $nearest} {
                                set nearest $distance
                            }
                        }
                    }
                }
                # Farther than the neighbouring bins: searched in full
                if {$nearest < 0 || $nearest > $bin} {
                    foreach centre $centres {
                        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                        if {$nearest < 0 || $distance < $nearest} {
                            set nearest $distance
                        }
                    }
                }
                if {$nearest > $largest} {
                    set largest $nearest
                    set where [format "%.0f %.0f" [um $x] [um $y]]
                }
            }
        }
        set searched($key) [list $largest $where]
    }
    set largest [um $largest]
    if {$largest > $spare_reach} {
        lappend problems [format "%s %.1f um from the nearest group at (%s)" $kind $largest $where]
    }
    if {$largest > $largest_all} {
        set largest_all $largest
        set largest_kind "$kind at ($where)"
    }
}
puts [format "     largest distance to a group holding a kind %.1f um (%s), limit %.1f um" \
          $largest_all $largest_kind $spare_reach]
verdict spares $problems

if {$failures} {
    puts "FLOORPLAN FAIL: $failures checks failed"
    exit 1
}
puts "FLOORPLAN PASS"
