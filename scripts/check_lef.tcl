# ------------------------------------------------------------------
# check_lef.tcl
# Pins, obstructions and keep-out of the rlm abstract
# ------------------------------------------------------------------
# openroad -no_init -exit scripts/check_lef.tcl, from the repository
# root. LEF_FILE, LEF_NETLIST and LEF_DEF replace FLOW_OUT/final.lef,
# final.v and final.def. The netlist gives the signal ports and the
# DEF the supply ports, since the netlist has none.

source flow/settings.tcl
source scripts/netlist_ports.tcl

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/rlm"}]
set lef      [expr {[info exists ::env(LEF_FILE)] ? $::env(LEF_FILE) : "$flow_out/final.lef"}]
set netlist  [expr {[info exists ::env(LEF_NETLIST)] ? $::env(LEF_NETLIST) : "$flow_out/final.v"}]
set def      [expr {[info exists ::env(LEF_DEF)] ? $::env(LEF_DEF) : "$flow_out/final.def"}]
set failures 0

proc stop {message} {
    puts "LEF FAIL: $message"
    exit 1
}

proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts [format "FAIL %-10s %s" $name [join [lrange $problems 0 4] "; "]]
        if {[llength $problems] > 5} {
            puts [format "     %-10s and [expr {[llength $problems] - 5}] more" ""]
        }
    } else {
        puts [format "ok   %s" $name]
    }
}

foreach file [list $lef $netlist $def] {
    if {![file exists $file] || [file size $file] == 0} {
        stop "$file is missing or empty"
    }
}
puts "check_lef: $lef"

# ---------------------------------------------------------------
# Ports of the netlist and of the DEF
# ---------------------------------------------------------------
set ports [port_bits [netlist_ports $netlist]]
if {![dict size $ports]} {
    stop "$netlist declares no port of module rlm"
}

set supplies [def_supplies $def]
if {[dict size $supplies] < 2} {
    stop "$def has [dict size $supplies] supply ports, not VDD and VSS"
}

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if {[catch {read_lef $lef} message]} {
    stop "$lef does not read: $message"
}
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster rlm]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    stop "$lef holds no macro rlm"
}
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $scale}]
set height [expr {double([$master getHeight]) / $scale}]
puts [format "check_lef: macro rlm %.2f x %.2f um, %d pins" $width $height [llength [$master getMTerms]]]

# Boxes in microns: {layer x0 y0 x1 y1}
proc box_of {box} {
    global scale
    set layer [$box getTechLayer]
    return [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
                [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
}

set pins {}
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [box_of $box]
        }
    }
    dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] $boxes]
}
set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [box_of $box]
}

# Without OVERLAP shapes the chip takes the whole rectangle as the
# block's outline, keep-out included.
set outline [llength [lsearch -all -index 0 -exact $obstructions OVERLAP]]
puts "check_lef: $outline OVERLAP shapes[expr {$outline ? {} : {, the outline is the full rectangle}}]"

# South-east keep-out of the specification, from the core margin
lassign $core_margin margin_x margin_y
set keepout [list [expr {$width - $margin_x - $keepout_size}] 0.0 $width [expr {$margin_y + $keepout_size}]]
puts [format "check_lef: keep-out %.2f to %.2f by %.2f to %.2f um" \
          [lindex $keepout 0] [lindex $keepout 2] [lindex $keepout 1] [lindex $keepout 3]]

proc overlaps {box area} {
    lassign $box layer x0 y0 x1 y1
    lassign $area ax0 ay0 ax1 ay1
    return [expr {$x1 > $ax0 + 0.0005 && $x0 < $ax1 - 0.0005 && $y1 > $ay0 + 0.0005 && $y0 < $ay1 - 0.0005}]
}

# ---------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------
# Each port stands on the edge and layer that the settings give it,
# the first matching pattern deciding, as pins.tcl places them.
proc edge_of {name} {
    global pin_sides
    dict for {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

set problems {}
set centres {}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        lappend problems "$name missing"
        continue
    }
    lassign [dict get $pins $name] type io boxes
    if {$type ne "SIGNAL"} {
        lappend problems "$name is $type"
    }
    if {$io ne $direction} {
        lappend problems "$name is $io, the netlist has $direction"
    }
    set edge [edge_of $name]
    if {$edge eq ""} {
        lappend problems "$name has no edge in the settings"
        continue
    }
    if {![llength $boxes]} {
        lappend problems "$name has no shape"
    }
    set layer [dict get $pin_layers $edge]
    foreach box $boxes {
        lassign $box box_layer x0 y0 x1 y1
        if {$box_layer ne $layer} {
            lappend problems "$name on $box_layer, not $layer"
        }
        set touches [dict get [list west [expr {abs($x0) < 0.0005}] \
                                   north [expr {abs($y1 - $height) < 0.0005}] \
                                   south [expr {abs($y0) < 0.0005}]] $edge]
        if {!$touches} {
            lappend problems [format "%s at (%.2f, %.2f), off the %s edge" $name $x0 $y0 $edge]
        }
        dict lappend centres $edge [expr {$edge eq "west" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    }
}
dict for {name entry} $pins {
    if {![dict exists $ports $name] && ![dict exists $supplies $name]} {
        lappend problems "$name is not a port of the netlist"
    }
}

# Pin spacing per edge, for the record: the pins stand on the layer's
# tracks near the settings' pitch, so the spacing varies a little.
dict for {edge positions} $centres {
    set positions [lsort -real $positions]
    set gaps {}
    for {set i 1} {$i < [llength $positions]} {incr i} {
        lappend gaps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    }
    set gaps [lsort -real $gaps]
    puts [format "check_lef: %-5s %3d pins on %s, %.2f to %.2f um apart, pitch %.1f" \
              $edge [llength $positions] [dict get $pin_layers $edge] \
              [lindex $gaps 0] [lindex $gaps end] [dict get $pin_pitch $edge]]
}
verdict signals $problems

# ---------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------
set problems {}
dict for {name use} $supplies {
    if {![dict exists $pins $name]} {
        lappend problems "$name missing"
        continue
    }
    lassign [dict get $pins $name] type io boxes
    if {$type ne $use} {
        lappend problems "$name is $type, not $use"
    }
    if {![llength $boxes]} {
        lappend problems "$name has no shape"
    }
    foreach box $boxes {
        if {[lindex $box 0] ne $supply_pin_layer} {
            lappend problems "$name on [lindex $box 0], not $supply_pin_layer"
        }
    }
    puts "check_lef: $name [llength $boxes] shapes on $supply_pin_layer"
}
verdict supplies $problems

# ---------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------
# Every layer that the block draws on is blocked over the die less the
# keep-out: the union of the layer's boxes must leave no hole there.
proc covered {boxes area hole} {
    set xs [list [lindex $area 0] [lindex $area 2] [lindex $hole 0] [lindex $hole 2]]
    set ys [list [lindex $area 1] [lindex $area 3] [lindex $hole 1] [lindex $hole 3]]
    foreach box $boxes {
        lappend xs [lindex $box 1] [lindex $box 3]
        lappend ys [lindex $box 2] [lindex $box 4]
    }
    set xs [lsort -real -unique [lmap x $xs {format %.3f $x}]]
    set ys [lsort -real -unique [lmap y $ys {format %.3f $y}]]
    set gaps {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i - 1}]]) / 2}]
        if {$x < [lindex $area 0] || $x > [lindex $area 2]} continue
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j - 1}]]) / 2}]
            if {$y < [lindex $area 1] || $y > [lindex $area 3]} continue
            if {$x > [lindex $hole 0] && $x < [lindex $hole 2] && $y > [lindex $hole 1] && $y < [lindex $hole 3]} continue
            set inside 0
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend gaps [format "(%.2f, %.2f)" $x $y]
            }
        }
    }
    return $gaps
}

set problems {}
set die [list 0.0 0.0 $width $height]
set blocked_layers [lsearch -all -inline -not -exact $all_metal_layers TopMetal2]
foreach layer $blocked_layers {
    set boxes [lsearch -all -inline -index 0 -exact $obstructions $layer]
    if {![llength $boxes]} {
        lappend problems "no obstruction on $layer"
        continue
    }
    set gaps [covered $boxes $die $keepout]
    if {[llength $gaps]} {
        lappend problems "$layer open at [lindex $gaps 0] and [expr {[llength $gaps] - 1}] more"
    }
}
verdict blocked $problems

# ---------------------------------------------------------------
# Keep-out and TopMetal2
# ---------------------------------------------------------------
# The chip places its fuse bank in the keep-out and may draw on
# TopMetal2 over the whole block, so the abstract holds nothing there.
set problems {}
dict for {name entry} $pins {
    foreach box [lindex $entry 2] {
        if {[overlaps $box $keepout]} {
            lappend problems "pin $name on [lindex $box 0]"
        }
        if {[lindex $box 0] eq "TopMetal2"} {
            lappend problems "pin $name on TopMetal2"
        }
    }
}
foreach box $obstructions {
    if {[overlaps $box $keepout]} {
        lappend problems [format "obstruction on %s at (%.2f, %.2f)" [lindex $box 0] [lindex $box 1] [lindex $box 2]]
    }
    if {[lindex $box 0] eq "TopMetal2"} {
        lappend problems "obstruction on TopMetal2"
    }
}
verdict keepout $problems

if {$failures} {
    puts "LEF FAIL: $failures checks failed"
    exit 1
}
puts "LEF PASS"
