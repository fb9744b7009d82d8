# ------------------------------------------------------------------
# xcheck_no_reset.sed
# bist_done flop without reset, applied to a flattened netlist
# ------------------------------------------------------------------
# The flop is found by its output net, the port or the MBIST's own
# net. yosys writes the pins in alphabetical order, so RESET_B follows
# Q. With the reset tied high the flop holds its unknown start value
# until a memory test ends.

/\.Q(\(bist_done\|\\u_mbist[./]bist_done \))/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
