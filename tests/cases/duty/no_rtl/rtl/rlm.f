rtl/rlm_missing.sv
