# ------------------------------------------------------------------
# netlist_ports.tcl
# Ports of rlm in the netlist and the DEF
# ------------------------------------------------------------------

# Declarations as {direction name high low}, high and low empty for a
# single bit
proc netlist_ports {path} {
    set declarations {}
    set source [open $path]
    set in_rlm 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> module]} {
            set in_rlm [expr {$module eq "rlm"}]
            continue
        }
        if {!$in_rlm} continue
        if {[regexp {^\s*endmodule} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
                 $line -> direction high low name]} {
            lappend declarations [list $direction $name $high $low]
        }
    }
    close $source
    return $declarations
}

# Port bits with their direction in upper case, as LEF and Liberty
# name them
proc port_bits {declarations} {
    set bits {}
    foreach declaration $declarations {
        lassign $declaration direction name high low
        if {$high eq ""} {
            dict set bits $name [string toupper $direction]
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set bits "$name\[$bit\]" [string toupper $direction]
        }
    }
    return $bits
}

# Supply ports of the DEF's PINS section, with their use (POWER or
# GROUND), since the netlist holds none
proc def_supplies {path} {
    set supplies {}
    set source [open $path]
    set in_pins 0
    while {[gets $source line] >= 0} {
        if {[regexp {^PINS } $line]} {
            set in_pins 1
            continue
        }
        if {[regexp {^END PINS} $line]} break
        if {$in_pins && [regexp {^\s*-\s+(\S+)\s.*\+\s*USE\s+(POWER|GROUND)} $line -> name use]} {
            dict set supplies $name $use
        }
    }
    close $source
    return $supplies
}
