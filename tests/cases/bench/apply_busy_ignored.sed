# ------------------------------------------------------------------
# apply_busy_ignored.sed
# Apply start without ingest's busy level, applied to rlm_regs.sv
# ------------------------------------------------------------------
# The default apply is then ready to start while the apb domain is in
# reset, and the first apb_clk edge of the reset copies the defaults into
# the applied values. The rst_apb run's first apply_reset places that
# edge before ingest has read the values of the apply taken just before.

s/apply_queued && !cfg_busy_seen;/apply_queued;/
