# ------------------------------------------------------------------
# check_liberty.tcl
# Cell, ports and arcs of one rlm timing view
# ------------------------------------------------------------------
# openroad -no_init -exit scripts/check_liberty.tcl, from the
# repository root, with LIBERTY_VIEW (the file) and LIBERTY_MODE.
# LIBERTY_NETLIST and LIBERTY_DEF replace FLOW_OUT/final.v and
# final.def.

source scripts/netlist_ports.tcl

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/rlm"}]
set netlist  [expr {[info exists ::env(LIBERTY_NETLIST)] ? $::env(LIBERTY_NETLIST) : "$flow_out/final.v"}]
set def      [expr {[info exists ::env(LIBERTY_DEF)] ? $::env(LIBERTY_DEF) : "$flow_out/final.def"}]
set view     $::env(LIBERTY_VIEW)
set mode     $::env(LIBERTY_MODE)
set failures 0

proc stop {message} {
    puts "LIBERTY FAIL: $message"
    exit 1
}

proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts [format "FAIL %-8s %s" $name [join [lrange $problems 0 4] "; "]]
        if {[llength $problems] > 5} {
            puts [format "     %-8s and [expr {[llength $problems] - 5}] more" ""]
        }
    } else {
        puts [format "ok   %s" $name]
    }
}

# Ports timed against a clock in each mode, and the clocks whose trees
# the view must give, as constraints/rlm_common.sdc sets them
set timed_ports [dict get {
    func    {elem_* rx_clk ind_* dsp_clk apb_p* apb_clk}
    shift   {scan_si* scan_clk scan_so* scan_clk}
    capture {elem_* rx_clk ind_* dsp_clk}
} $mode]
set tree_clocks [dict get {
    func    {dsp_clk rx_clk apb_clk}
    shift   {scan_clk}
    capture {dsp_clk rx_clk}
} $mode]

# The byte address bits are read by no register, since the registers
# are word aligned (interface, section 2), so they have no arc.
set unread {apb_paddr[0] apb_paddr[1]}

# Record bit 60 is zero (specification, section 8.4). Synthesis ties the
# port low once its flop is clock-gated, so it has no arc either.
set constant {ind_data[60]}

foreach file [list $view $netlist $def] {
    if {![file exists $file] || [file size $file] == 0} {
        stop "$file is missing or empty"
    }
}
puts "check_liberty: $view, mode $mode"

# ---------------------------------------------------------------
# Parse
# ---------------------------------------------------------------
if {[catch {read_liberty $view} message]} {
    stop "$view does not read: $message"
}
set cells [get_lib_cells -quiet */rlm]
if {[llength $cells] != 1} {
    stop "$view holds [llength $cells] cells rlm"
}

# Pins with their direction, clock flag and arcs {related_pin type},
# from the text as write_timing_model lays it out
set pins {}
set pin ""
set related ""
set source [open $view]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        dict set pins $pin {direction "" clock 0 arcs {}}
        set related ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
        set pin ""
    } elseif {$pin eq ""} {
        continue
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        dict set pins $pin direction [string toupper $direction]
    } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
        dict set pins $pin clock 1
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end [list $related $type]]
    }
}
close $source

# ---------------------------------------------------------------
# Ports
# ---------------------------------------------------------------
set ports [port_bits [netlist_ports $netlist]]
if {![dict size $ports]} {
    stop "$netlist declares no port of module rlm"
}
set supplies [def_supplies $def]
set problems {}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        lappend problems "$name missing"
    } elseif {[dict get $pins $name direction] ne $direction} {
        lappend problems "$name is [dict get $pins $name direction], the netlist has $direction"
    }
}
dict for {name entry} $pins {
    if {![dict exists $ports $name] && ![dict exists $supplies $name]} {
        lappend problems "$name is not a port of the netlist"
    }
}
puts "check_liberty: [dict size $pins] pins, [dict size $ports] ports in the netlist,\
      [dict size $supplies] supply ports in the DEF"
verdict ports $problems

# ---------------------------------------------------------------
# Arcs
# ---------------------------------------------------------------
# Inputs of a timed interface need setup and hold, outputs a
# clock-to-output arc, and each clock of the mode its insertion delay.
set problems {}
set count 0
dict for {name entry} $pins {
    incr count [llength [dict get $entry arcs]]
}
if {!$count} {
    lappend problems "no timing arc"
}
foreach {pattern clock} $timed_ports {
    dict for {name entry} $pins {
        if {![string match $pattern $name] || $name in $unread || $name in $constant} continue
        set arcs [dict get $entry arcs]
        if {[dict get $entry direction] eq "INPUT"} {
            set wanted [list [list $clock setup_rising] [list $clock hold_rising]]
        } else {
            set wanted [list [list $clock rising_edge]]
        }
        foreach arc $wanted {
            if {$arc ni $arcs} {
                lappend problems "$name has no [lindex $arc 1] arc from $clock"
            }
        }
    }
}
foreach clock $tree_clocks {
    if {![dict exists $pins $clock] || ![dict get $pins $clock clock]} {
        lappend problems "$clock is not a clock pin"
        continue
    }
    set types [lmap arc [dict get $pins $clock arcs] {lindex $arc 1}]
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {$type ni $types} {
            lappend problems "$clock has no $type"
        }
    }
}
puts "check_liberty: $count timing arcs"
verdict arcs $problems

if {$failures} {
    puts "LIBERTY FAIL: $failures checks failed"
    exit 1
}
puts "LIBERTY PASS"
