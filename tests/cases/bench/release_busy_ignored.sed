# ------------------------------------------------------------------
# release_busy_ignored.sed
# Apply ended on the acknowledge alone, applied to rlm_regs.sv
# ------------------------------------------------------------------
# CTRL.APPLY then reads 0 one rx_clk cycle before ingest reads free.
# With rx_clk slowed, the APPLY of the rst_apb run's apply_write waits
# for the busy level and copies the CELL written after it.

s/if (!cfg_ack_seen && !cfg_busy_seen) begin/if (!cfg_ack_seen) begin/
