# ------------------------------------------------------------------
# cordic_stage_clear.sed
# CORDIC stage 4 kept through a flush, applied to rlm_cordic.sv
# ------------------------------------------------------------------
# An angle in that stage at a header out of sequence then reaches the
# loop filter, and FREQ, which the framing run reads after each such
# header, is no longer zero.

s/valid\[k+1\] <= valid\[k\] && !clear;/valid[k+1] <= valid[k] \&\& (k == 4 || !clear);/
