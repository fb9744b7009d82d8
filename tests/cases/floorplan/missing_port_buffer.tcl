# ------------------------------------------------------------------
# missing_port_buffer.tcl
# Bad case: one input port wired past its buffer
# ------------------------------------------------------------------
# Sourced by scripts/check_floorplan.tcl on the loaded placed design;
# nothing is written back. The check must refuse elem_valid, which
# drives its loads directly once its buffer is removed.

set port_net [[[ord::get_db_block] findBTerm elem_valid] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set buffered_net [[$buffer findITerm X] getNet]
foreach iterm [$buffered_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
    }
}
odb::dbInst_destroy $buffer
