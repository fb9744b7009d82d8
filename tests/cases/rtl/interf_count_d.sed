# ------------------------------------------------------------------
# interf_count_d.sed
# Queue count bit 0 of u_interf loads bit 1
# ------------------------------------------------------------------
# Applied to the synthesized netlist, so that scripts/rtl_equiv must
# leave count[0] of u_interf unproven.

/^module \\rlm_interf\$rlm\.u_interf /,/^endmodule/{
  /\\count\[0\]\$_DFF_PN0_ /,/);/s/\.D([^)]*)/.D(\\count[1] )/
}
