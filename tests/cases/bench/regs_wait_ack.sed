# ------------------------------------------------------------------
# regs_wait_ack.sed
# Agents seen free by their acknowledge, applied to rlm_regs.sv
# ------------------------------------------------------------------
# After an apb reset the register file then sends its request while
# the dsp agent still holds the table request that the reset cut, and
# the access after the reset takes the cut one's answer.

s/assign remote_busy      = remote_dsp ? dsp_busy_seen : rx_busy_seen;/assign remote_busy      = remote_dsp ? dsp_ack_seen : rx_ack_seen;/
s/assign request_busy     = request_dsp ? dsp_busy_seen : rx_busy_seen;/assign request_busy     = request_ack;/
