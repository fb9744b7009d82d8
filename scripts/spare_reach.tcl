# ------------------------------------------------------------------
# spare_reach.tcl
# Added delay of each spare kind against distance
# ------------------------------------------------------------------
# sta -no_init -exit scripts/spare_reach.tcl, from the repository root.
# SPARE_REACH_ALLOWANCE holds one or more allowances in ns (default 0.8),
# SPARE_REACH_DIR the folder for the netlist and SPEF (default
# build/spare_reach) and SPARE_REACH_OUT the table (default
# SPARE_REACH_DIR/spare_reach.txt).
#
# Each leg of the detour is one pi section of the platform's signal wire,
# with the slow corner's 1.12 extraction factor on capacitance only, as in
# the sign-off extraction. The flop is charged the worse of its two legs:
# the extra delay of the wire into D plus setup, and CLK-to-Q plus the
# wire back. The clock gate is charged its GATE leg only, because its
# CLK-to-GCLK delay is clock insertion delay and is held by the clock
# tree limits instead.

set allowances [expr {[info exists ::env(SPARE_REACH_ALLOWANCE)] ? $::env(SPARE_REACH_ALLOWANCE) : 0.8}]
set work_dir   [expr {[info exists ::env(SPARE_REACH_DIR)] ? $::env(SPARE_REACH_DIR) : "build/spare_reach"}]
set out_file   [expr {[info exists ::env(SPARE_REACH_OUT)] ? $::env(SPARE_REACH_OUT) : "$work_dir/spare_reach.txt"}]

# ---------------------------------------------------------------
# Wire, drive and load
# ---------------------------------------------------------------
set wire_res_per_um  2.07259
set wire_cap_per_um  [expr {0.173072 * 1.12}]
set input_slew       0.15
set clock_slew       0.15
set load_cap         0.0027
set late_derate      1.05
set driver_cell      sg13g2_nand2_1
set distances        {0 25 50 75 100 125 150 175 200 225 250 275 300}
set period           10.0

# Spare kind, its class and the inputs timed through it
set kinds {
    sg13g2_sdfrbpq_1     flop  {D}
    sg13g2_slgcp_1       gate  {GATE}
    sg13g2_mux2_1        comb  {A0 A1 S}
    sg13g2_nand2_1       comb  {A B}
    sg13g2_nor2_1        comb  {A B}
    sg13g2_and2_1        comb  {A B}
    sg13g2_or2_1         comb  {A B}
    sg13g2_xor2_1        comb  {A B}
    sg13g2_xnor2_1       comb  {A B}
    sg13g2_a21oi_1       comb  {A1 A2 B1}
    sg13g2_o21ai_1       comb  {A1 A2 B1}
    sg13g2_inv_1         comb  {A}
    sg13g2_buf_2         comb  {A}
    sg13g2_dlygate4sd3_1 comb  {A}
}

# The delay gate mends the hold of a new link and is never put in series
# on a setup path, so it does not set the limit.
set hold_kinds {sg13g2_dlygate4sd3_1}

foreach value $allowances {
    if {![string is double -strict $value] || $value <= 0} {
        error "spare_reach: allowance '$value' is not a positive number"
    }
}

set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {![file readable $liberty]} {
    error "spare_reach: no Liberty $liberty"
}
read_liberty $liberty

# ---------------------------------------------------------------
# Pins of each cell from the Liberty
# ---------------------------------------------------------------
proc cell_pins {cell direction} {
    set lib_cell [get_lib_cells -quiet */$cell]
    if {$lib_cell eq ""} {
        error "spare_reach: $cell is not in the Liberty"
    }
    set names {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $pin direction] eq $direction} {
            lappend names [get_property $pin name]
        }
    }
    return $names
}

if {[llength [cell_pins $driver_cell output]] != 1} {
    error "spare_reach: $driver_cell has not exactly one output"
}
foreach {cell class inputs} $kinds {
    if {[llength [cell_pins $cell output]] != 1} {
        error "spare_reach: $cell has not exactly one output"
    }
    foreach input $inputs {
        if {$input ni [cell_pins $cell input]} {
            error "spare_reach: $cell has no input $input"
        }
    }
}

# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
# One driver per case, its input on its own port. Side inputs of the
# driver and the spare go to the unclocked port side, so that no path
# starts there and every arc of the timed pin is taken at its worst.
file mkdir $work_dir
set driver_in  [lindex [cell_pins $driver_cell input] 0]
set driver_out [cell_pins $driver_cell output]
set ports      {clk side}
set body       {}
set legs       {}
set cases      {}

proc instance {cell name connections} {
    set pins {}
    foreach {pin net} $connections {
        lappend pins ".$pin\($net\)"
    }
    return "  $cell $name ([join $pins {, }]);"
}

proc driver {name in_net out_net} {
    set connections [list $::driver_in $in_net $::driver_out $out_net]
    foreach pin [cell_pins $::driver_cell input] {
        if {$pin ne $::driver_in} {
            lappend connections $pin side
        }
    }
    return [instance $::driver_cell $name $connections]
}

lappend ports in_ref out_ref
lappend body [driver drive_ref in_ref out_ref]

foreach {cell class inputs} $kinds {
    set short [string map {sg13g2_ {}} $cell]
    set output [cell_pins $cell output]
    foreach input $inputs {
        foreach distance $distances {
            set tag      ${short}_${input}_$distance
            set spare    spare_$tag
            set net_in   net_in_$tag
            lappend ports in_$tag
            lappend body "  wire $net_in;"
            lappend body [driver drive_$tag in_$tag $net_in]

            set connections [list $input $net_in]
            foreach pin [cell_pins $cell input] {
                if {$pin eq $input} {
                    continue
                }
                lappend connections $pin [expr {$pin eq "CLK" ? "clk" : "side"}]
            }
            if {$class eq "gate"} {
                lappend connections $output net_gclk_$tag
                lappend body "  wire net_gclk_$tag;"
            } else {
                lappend connections $output out_$tag
                lappend ports out_$tag
                lappend legs out_$tag $spare:$output *P out_$tag O $distance
            }
            lappend body [instance $cell $spare $connections]
            lappend legs $net_in drive_$tag:$driver_out *I $spare:$input I $distance
            lappend cases [list $cell $class $input $distance $tag]
        }
    }
}

set netlist $work_dir/spare_reach.v
set stream [open $netlist w]
puts $stream "module spare_reach ("
set declarations {}
foreach port $ports {
    lappend declarations "  [expr {[string match out_* $port] ? "output" : "input"}] $port"
}
puts $stream "[join $declarations ",\n"]\n);"
puts $stream [join $body "\n"]
puts $stream "endmodule"
close $stream

# ---------------------------------------------------------------
# Parasitics, one pi section per leg
# ---------------------------------------------------------------
# Legs of zero length are left out and load their driver with pins only.
set spef $work_dir/spare_reach.spef
set stream [open $spef w]
puts $stream "*SPEF \"IEEE 1481-1998\""
puts $stream "*DESIGN \"spare_reach\""
puts $stream "*DATE \"\""
puts $stream "*VENDOR \"\""
puts $stream "*PROGRAM \"spare_reach.tcl\""
puts $stream "*VERSION \"\""
puts $stream "*DESIGN_FLOW \"\""
puts $stream "*DIVIDER /"
puts $stream "*DELIMITER :"
puts $stream "*BUS_DELIMITER \[ \]"
puts $stream "*T_UNIT 1 NS"
puts $stream "*C_UNIT 1 FF"
puts $stream "*R_UNIT 1 OHM"
puts $stream "*L_UNIT 1 HENRY"
puts $stream ""
foreach {net from far_kind far far_direction distance} $legs {
    if {$distance == 0} {
        continue
    }
    set cap [expr {$wire_cap_per_um * $distance}]
    set res [expr {$wire_res_per_um * $distance}]
    puts $stream "*D_NET $net [format %.5f $cap]"
    puts $stream "*CONN"
    puts $stream "*I $from O"
    puts $stream "$far_kind $far $far_direction"
    puts $stream "*CAP"
    puts $stream "1 $from [format %.5f [expr {$cap / 2}]]"
    puts $stream "2 $far [format %.5f [expr {$cap / 2}]]"
    puts $stream "*RES"
    puts $stream "1 $from $far [format %.4f $res]"
    puts $stream "*END"
    puts $stream ""
}
close $stream

# ---------------------------------------------------------------
# Timing setup
# ---------------------------------------------------------------
read_verilog $netlist
link_design spare_reach
read_spef $spef

create_clock -name clk -period $period [get_ports clk]
set_clock_transition $clock_slew [get_clocks clk]
set_input_delay 0 -clock clk [get_ports in_*]
set_input_transition $input_slew [get_ports in_*]
set_output_delay 0 -clock clk [get_ports out_*]
set_load $load_cap [get_ports out_*]
set_timing_derate -late $late_derate

# ---------------------------------------------------------------
# Path times
# ---------------------------------------------------------------
# Path ends live only until the next search, so each is read at once.
# Arrival plus the period less the required time adds the setup time at
# a D or GATE pin and nothing at an output port.
proc path_time {args} {
    set ends [find_timing_paths -path_delay max {*}$args]
    if {[llength $ends] != 1} {
        error "spare_reach: no path for $args"
    }
    set end [lindex $ends 0]
    return [expr {([$end data_arrival_time] - [$end data_required_time]) * 1e9 + $::period}]
}

foreach edge {rise fall} {
    set reference($edge) [path_time -${edge}_from [get_ports in_ref] -to [get_ports out_ref]]
}

foreach case $cases {
    lassign $case cell class input distance tag
    set worst -1e9
    foreach edge {rise fall} {
        if {$class eq "comb"} {
            set endpoint [get_ports out_$tag]
        } else {
            set endpoint [get_pins spare_$tag/$input]
        }
        set added [expr {[path_time -${edge}_from [get_ports in_$tag] -to $endpoint] - $reference($edge)}]
        set worst [expr {max($worst, $added)}]
    }
    if {$class eq "flop"} {
        set worst [expr {max($worst, [path_time -to [get_ports out_$tag]])}]
    }
    if {![info exists added_delay($cell,$distance)] || $worst > $added_delay($cell,$distance)} {
        set added_delay($cell,$distance) $worst
        set worst_input($cell,$distance) $input
    }
}

# ---------------------------------------------------------------
# Table
# ---------------------------------------------------------------
set lines {}
lappend lines "Spare reach at the slow corner (sg13g2_stdcell_slow_1p08V_125C)"
lappend lines [format "Driver %s, input slew %.3f ns, clock slew %.3f ns, load %.1f fF, late derate %.2f" \
    $driver_cell $input_slew $clock_slew [expr {$load_cap * 1000}] $late_derate]
lappend lines [format "Wire per leg %.4f fF/um (0.173072 x 1.12), %.3f ohm/um, one pi section" \
    $wire_cap_per_um $wire_res_per_um]
set far [lindex $distances end]
set wire_res [expr {$wire_res_per_um * $far}]
set wire_cap [expr {$wire_cap_per_um * $far}]
lappend lines [format "Wire of %d um: %.1f ohm, %.2f fF, RC %.1f ps, distributed Elmore RC/2 %.1f ps" \
    $far $wire_res $wire_cap [expr {$wire_res * $wire_cap * 1e-3}] [expr {$wire_res * $wire_cap * 0.5e-3}]]
lappend lines [format "Reference, driver straight into the load: rise %.4f ns, fall %.4f ns" \
    $reference(rise) $reference(fall)]
lappend lines ""
lappend lines "Added delay in ns, worst of rising and falling input and of the inputs timed, d in um"
set header [format "%-22s" "kind"]
foreach distance $distances {
    append header [format " %6d" $distance]
}
append header "  worst input at $far"
lappend lines $header
foreach {cell class inputs} $kinds {
    set row [format "%-22s" $cell]
    foreach distance $distances {
        append row [format " %6.3f" $added_delay($cell,$distance)]
    }
    append row "  $worst_input($cell,$far)"
    lappend lines $row
}

lappend lines ""
lappend lines "Largest d on the 25 um grid within the allowance A in ns, d in um (none: over A at 0 um, $far: within A over the whole grid)"
set header [format "%-22s" "kind"]
foreach allowance $allowances {
    append header [format " %8s" "A=$allowance"]
}
lappend lines $header
foreach allowance $allowances {
    set smallest($allowance) ""
}
foreach {cell class inputs} $kinds {
    set row [format "%-22s" $cell]
    foreach allowance $allowances {
        set reach none
        foreach distance $distances {
            if {$added_delay($cell,$distance) > $allowance} {
                break
            }
            set reach $distance
        }
        append row [format " %8s" $reach]
        set value [expr {$reach eq "none" ? -1 : $reach}]
        if {$cell in $hold_kinds} continue
        if {$smallest($allowance) eq "" || $value < [lindex $smallest($allowance) 0]} {
            set smallest($allowance) [list $value $reach $cell]
        }
    }
    lappend lines $row
}
lappend lines ""
foreach allowance $allowances {
    lassign $smallest($allowance) value reach cell
    set reach [expr {$reach eq "none" ? "none" : "$reach um"}]
    lappend lines "Smallest reach at A = $allowance ns: $reach, set by $cell"
}

set text [join $lines "\n"]
puts $text
file mkdir [file dirname $out_file]
set stream [open $out_file w]
puts $stream $text
close $stream
