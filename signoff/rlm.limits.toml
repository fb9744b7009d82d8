# ------------------------------------------------------------------
# rlm.limits.toml
# Sign-off limits of the rlm block
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Twice the estimated 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, with 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name           = "dsp_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "rx_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 16.276
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name           = "scan_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets
[[timing.port]]
name      = "elem_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 7.3]
output_ns = [0.0, 6.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "ind_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.8]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "apb_p*"
modes     = ["func"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "scan_s*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Throughput from the workload run, one complex MAC lane (LANES = 1)
[[goal]]
figure = "bench_interp_cycles"
max    = 4608

[[goal]]
figure = "bench_elem_stall_cycles"
max    = 0

# Outline at 54 % starting utilization, 1.25:1, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max    = 3220000
