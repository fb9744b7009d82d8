{
  "top": "rlm",
  "files": [
    "rtl/rlm_pkg.sv",
    "rtl/rlm_sync.sv",
    "rtl/rlm_reset_sync.sv",
    "rtl/rlm_clkgate.sv",
    "rtl/rlm_clkmux.sv",
    "rtl/rlm_clkctl.sv",
    "rtl/rlm_sram_sp.sv",
    "rtl/rlm_sram_dp.sv",
    "rtl/rlm_mbist.sv",
    "rtl/rlm_ingest_gold_jump.sv",
    "rtl/rlm_ingest_gold.sv",
    "rtl/rlm_ingest_writer.sv",
    "rtl/rlm_ingest.sv",
    "rtl/rlm_xbuf.sv",
    "rtl/rlm_sincos.sv",
    "rtl/rlm_cordic.sv",
    "rtl/rlm_combiner.sv",
    "rtl/rlm_interf.sv",
    "rtl/rlm_interp_fill.sv",
    "rtl/rlm_interp_lane.sv",
    "rtl/rlm_interp_queue.sv",
    "rtl/rlm_interp.sv",
    "rtl/rlm_mapper.sv",
    "rtl/rlm_regs_rx_agent.sv",
    "rtl/rlm_regs_dsp_agent.sv",
    "rtl/rlm_regs.sv",
    "rtl/rlm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rx_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "apb_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rlm_tb",
    "files": [
      "tb/rlm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rst_rx",
      "+test=rst_dsp",
      "+test=rst_apb",
      "+test=framing",
      "+test=config",
      "+test=backpressure +ind_hold=40248",
      "+test=tables +test_modes",
      "+test=dr01",
      "+test=dr02_dr04",
      "+test=mbist",
      "+test=low_sinr"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rlm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rlm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_interp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}