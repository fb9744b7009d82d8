# ------------------------------------------------------------------
# cell_models.sed
# Kit cell models made readable by Icarus
# ------------------------------------------------------------------
# Icarus stops on the edge-sensitive ifnone paths of the specify
# blocks. The blocks only carry zero delays and timing checks, so they
# are dropped, and the delayed_ copies of the pins that their timing
# checks would drive become the pins themselves.

/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d
s/delayed_//g

# Clock to output of 0.1 ns on flops and latches. Every other cell and
# the clock trees stay at zero delay, so without it a flop behind a
# deeper clock path would take its neighbour's new value in shift.
s/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/
s/^\([[:space:]]*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #(0.1) (int_fwire_IQN, int_fwire_IQ);/
