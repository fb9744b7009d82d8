# ------------------------------------------------------------------
# rlm.f
# RTL source list of the rlm block, in compile order
# ------------------------------------------------------------------
rtl/rlm_pkg.sv
rtl/rlm_sync.sv
rtl/rlm_reset_sync.sv
rtl/rlm_clkgate.sv
rtl/rlm_clkmux.sv
rtl/rlm_clkctl.sv
rtl/rlm_sram_sp.sv
rtl/rlm_sram_dp.sv
rtl/rlm_mbist.sv
rtl/rlm_ingest_gold_jump.sv
rtl/rlm_ingest_gold.sv
rtl/rlm_ingest_writer.sv
rtl/rlm_ingest.sv
rtl/rlm_xbuf.sv
rtl/rlm_sincos.sv
rtl/rlm_cordic.sv
rtl/rlm_combiner.sv
rtl/rlm_interf.sv
rtl/rlm_interp_fill.sv
rtl/rlm_interp_lane.sv
rtl/rlm_interp_queue.sv
rtl/rlm_interp.sv
rtl/rlm_mapper.sv
rtl/rlm_regs_rx_agent.sv
rtl/rlm_regs_dsp_agent.sv
rtl/rlm_regs.sv
rtl/rlm.sv
