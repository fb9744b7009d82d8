# ------------------------------------------------------------------
# pin_layer.sed
# dsp_clk moved to Metal3, applied to the abstract
# ------------------------------------------------------------------
# North pins are on Metal2, so scripts/check_lef.tcl must refuse it.

/^  PIN dsp_clk$/,/^  END dsp_clk$/s/LAYER Metal2 ;/LAYER Metal3 ;/
