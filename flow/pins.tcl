# ------------------------------------------------------------------
# pins.tcl
# Port placement of rlm by edge and interface
# ------------------------------------------------------------------

source flow/common.tcl
open_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set track_x 0.48
set track_y 0.42

proc bus {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc macro_box {wrapper} {
    set box [[find_macro $wrapper] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Lays the pins out in order from a start along one edge.
proc place_edge {edge pins start} {
    global pin_layers pin_pitch die_x1 die_y1 track_x track_y
    set layer [dict get $pin_layers $edge]
    set pitch [dict get $pin_pitch $edge]
    set position $start
    foreach pin $pins {
        if {[llength [get_ports $pin]] != 1} {
            error "pins: no port $pin"
        }
        switch $edge {
            west  {
                set y [expr {round($position / $track_y) * $track_y}]
                place_pin -pin_name $pin -layer $layer -location [list 0 $y] -pin_size {1.0 0.24} -force_to_die_boundary
            }
            north {
                set x [expr {round($position / $track_x) * $track_x}]
                place_pin -pin_name $pin -layer $layer -location [list $x $die_y1] -pin_size {0.24 1.0} -force_to_die_boundary
            }
            south {
                set x [expr {round($position / $track_x) * $track_x}]
                place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size {0.24 1.0} -force_to_die_boundary
            }
        }
        set position [expr {$position + $pitch}]
    }
    puts [format "pins: %-5s %3d pins from %8.2f to %8.2f um" $edge [llength $pins] $start [expr {$position - $pitch}]]
}

proc span {edge pins} {
    global pin_pitch
    return [expr {([llength $pins] - 1) * [dict get $pin_pitch $edge]}]
}

# ---------------------------------------------------------------
# West: element input, centred on band A beside ingest
# ---------------------------------------------------------------
set west_pins [concat elem_valid elem_ready [bus elem_symbol 8] [bus elem_subcarrier 8] [bus elem_data 32]]
set band_a_y0 [lindex [macro_box [lindex $south_row 0]] 3]
set band_a_y1 [lindex [macro_box [lindex $middle_lower_row 0]] 1]
place_edge west $west_pins [expr {($band_a_y0 + $band_a_y1 - [span west $west_pins]) / 2}]

# ---------------------------------------------------------------
# North: APB, clocks and resets, indications
# ---------------------------------------------------------------
# dsp_clk stands over the middle gap, where the dsp_clk controller and
# the trunk between the bands are.
set gap_x0 0.0
set gap_x1 $die_x1
foreach row [list $middle_lower_row $middle_upper_row] {
    set split [lsearch $row |]
    set gap_x0 [expr {max($gap_x0, [lindex [macro_box [lindex $row [expr {$split - 1}]]] 2])}]
    set gap_x1 [expr {min($gap_x1, [lindex [macro_box [lindex $row [expr {$split + 1}]]] 0])}]
}
set gap_centre [expr {($gap_x0 + $gap_x1) / 2}]

set apb_pins [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
                  [bus apb_prdata 32] apb_pready apb_pslverr]
set clock_pins {rst_apb_n apb_clk scan_clk dsp_clk rst_dsp_n}
set ind_pins [concat ind_valid ind_ready [bus ind_data 64]]
set north_pins [concat $apb_pins $clock_pins $ind_pins]

set north_pitch [dict get $pin_pitch north]
set dsp_offset [expr {([llength $apb_pins] + [lsearch $clock_pins dsp_clk]) * $north_pitch}]
set start [expr {$gap_centre - $dsp_offset}]
set start [expr {min($start, $die_x1 - 20.0 - [span north $north_pins])}]
set start [expr {max($start, 20.0)}]
place_edge north $north_pins $start

# rx_clk and its reset stand at the west end, above ingest and the
# rx_clk controller beside it, which keeps the rx root short.
place_edge north {rx_clk rst_rx_n} 40.0

# ---------------------------------------------------------------
# South: scan, test and BIST, in the gap of the south row
# ---------------------------------------------------------------
set south_pins [concat scan_se [bus scan_si 8] [bus scan_so 8] \
                    test_mode test_occ_sel test_occ_done bist_start bist_done bist_fail]
set south_x0 [lindex [macro_box [lindex $south_row 0]] 2]
set south_x1 [lindex [macro_box [lindex $south_row 1]] 0]
if {$south_x1 - $south_x0 < [span south $south_pins] + 10.0} {
    error "pins: the south row gap of [format %.1f [expr {$south_x1 - $south_x0}]] um is too narrow for the south ports"
}
place_edge south $south_pins [expr {($south_x0 + $south_x1 - [span south $south_pins]) / 2}]

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: ports left unplaced: $unplaced"
}

save_stage pins
