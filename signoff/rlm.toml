# ------------------------------------------------------------------
# rlm.toml
# Sign-off configuration of the rlm block
# ------------------------------------------------------------------

include = "signoff/rlm.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/rlm/synth.v"
odb   = "build/flow/rlm/final.odb"
gds   = "build/flow/rlm/final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rlm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlm_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rlm_capture.sdc"]

# ---------------------------------------------------------------
# Test-mode bench
# ---------------------------------------------------------------
# Shift and capture windows with scan_se changing in either phase of the
# fast clock; the functional bench never leaves functional mode.
[[extra_bench]]
top      = "rlm_test_tb"
files    = ["tb/rlm_test_tb.sv"]
plusargs = ["+se_phase=0", "+se_phase=1"]

# ---------------------------------------------------------------
# Kit macros
# ---------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_se = 0, test_mode = 0 }
ports  = ["scan_si", "scan_so"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement"

# ---------------------------------------------------------------
# Drivers and loads of ports that no locked budget covers
# ---------------------------------------------------------------
[[timing.port]]
name    = "*_clk"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "rst_*"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "test_*"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "bist_*"
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "elem_*"
modes   = ["shift"]
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "ind_*"
modes   = ["shift"]
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "apb_p*"
modes   = ["shift", "capture"]
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name    = "scan_s*"
modes   = ["func", "capture"]
driver  = "sg13g2_buf_2"
load_ff = 20
