# ------------------------------------------------------------------
# cfg_busy_stuck.sed
# Ingest's busy level stuck at 0, applied to rlm_ingest.sv
# ------------------------------------------------------------------
# The register file then starts the default apply after an apb reset as
# soon as the reset value of its busy synchronizer has passed. With rx_clk
# slowed, ingest still holds the acknowledge of the cut apply there, and
# the register file ends the default apply on it without a take.

s/cfg_busy <= cfg_req_seen || cfg_ack;/cfg_busy <= 1'b0;/
