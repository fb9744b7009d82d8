# ------------------------------------------------------------------
# combiner_theta_d.sed
# Phase bit 5 of u_combiner loads bit 6
# ------------------------------------------------------------------
# Applied to the synthesized netlist, so that scripts/rtl_equiv must
# leave theta[5] of u_combiner unproven.

/^module \\rlm_combiner\$rlm\.u_combiner /,/^endmodule/{
  /\\theta\[5\]\$_DFFE_PN0P_ /,/);/s/\.D([^)]*)/.D(\\theta[6] )/
}
