# ------------------------------------------------------------------
# netlist.tcl
# Flat generic netlist of the RTL with the probed nets named
# ------------------------------------------------------------------
# yosys -c scripts/enable_duty/netlist.tcl, with DUTY_OUT in the
# environment. Reads named.il (hier.il with a wire duty_* on each
# enable, clock and SRAM select net, written by duty.py banks) and
# renames.ys, checks the names (named.json), flattens, gives each duty_*
# wire its short name in rlm and writes netlist.v for Verilator.

yosys -import

set out $::env(DUTY_OUT)

read_rtlil $out/named.il
hierarchy -check -top rlm
write_json $out/named.json

flatten
yosys cd rlm
script $out/renames.ys
yosys cd ..
select -assert-count [llength [split [string trim [read [open $out/probe_names.txt]]] "\n"]] rlm/w:duty_*
# Cells that write_verilog cannot express, as gates
techmap {t:$bwmux} {t:$bmux} {t:$demux}
write_verilog -noattr $out/netlist.v
