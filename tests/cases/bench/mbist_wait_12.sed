# ------------------------------------------------------------------
# mbist_wait_12.sed
# MBIST wait of 12 cycles, applied to rlm_mbist.sv
# ------------------------------------------------------------------
# The engines then start four cycles earlier, so the dsp reset of the
# mbist run's mbist_reset command finds the first table words written.

s/wait_count <= 4'd15;/wait_count <= 4'd11;/
