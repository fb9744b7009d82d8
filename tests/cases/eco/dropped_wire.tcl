# ------------------------------------------------------------------
# dropped_wire.tcl
# Bad case: one routed signal net without its wire
# ------------------------------------------------------------------
# Sourced by flow/extract.tcl on the loaded database; nothing is written
# back. The extraction check must refuse elem_valid's buffered net.

set port_net [[[ord::get_db_block] findBTerm elem_valid] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
odb::dbWire_destroy [[[$buffer findITerm X] getNet] getWire]
