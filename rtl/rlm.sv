// ------------------------------------------------------------------
// rlm.sv
// Top level of the radio link monitor
// ------------------------------------------------------------------

module rlm
  import rlm_pkg::*;
#(
  parameter int LANES = 1
) (
  // Element input
  input  logic        elem_valid,
  output logic        elem_ready,
  input  logic [31:0] elem_data,
  input  logic [7:0]  elem_symbol,
  input  logic [7:0]  elem_subcarrier,

  // Indication output
  output logic        ind_valid,
  input  logic        ind_ready,
  output logic [63:0] ind_data,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Clocks and resets
  input  logic        dsp_clk,
  input  logic        rx_clk,
  input  logic        apb_clk,
  input  logic        scan_clk,
  input  logic        rst_dsp_n,
  input  logic        rst_rx_n,
  input  logic        rst_apb_n,

  // Scan
  input  logic        scan_se,
  input  logic [7:0]  scan_si,
  output logic [7:0]  scan_so,

  // Test and BIST
  input  logic        test_mode,
  input  logic        test_occ_sel,
  output logic        test_occ_done,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic dsp_rst_n;
  logic dsp_rst_sync_n;
  logic rx_rst_n;
  logic rx_rst_sync_n;
  logic apb_rst_n;
  logic apb_rst_sync_n;

  // ================================================================
  // Clock roots
  // ================================================================

  logic clk_dsp_root;
  logic clk_rx_root;
  logic clk_apb_root;
  logic occ_done_dsp;
  logic occ_done_rx;

  rlm_clkctl u_clkctl_dsp (
    .fast_clk (dsp_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_se  (scan_se),
    .selected (~test_occ_sel),
    .rst_n    (dsp_rst_n),
    .root_clk (clk_dsp_root),
    .occ_done (occ_done_dsp)
  );

  rlm_clkctl u_clkctl_rx (
    .fast_clk (rx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_se  (scan_se),
    .selected (test_occ_sel),
    .rst_n    (rx_rst_n),
    .root_clk (clk_rx_root),
    .occ_done (occ_done_rx)
  );

  rlm_clkmux u_clkmux_apb (
    .clk0   (apb_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(clk_apb_root)
  );

  assign test_occ_done = test_occ_sel ? occ_done_rx : occ_done_dsp;

  // ================================================================
  // Resets
  // ================================================================

  rlm_reset_sync u_rst_dsp (
    .clk        (clk_dsp_root),
    .rst_n      (rst_dsp_n),
    .test_mode  (test_mode),
    .rst_async_n(dsp_rst_n),
    .rst_sync_n (dsp_rst_sync_n)
  );

  rlm_reset_sync u_rst_rx (
    .clk        (clk_rx_root),
    .rst_n      (rst_rx_n),
    .test_mode  (test_mode),
    .rst_async_n(rx_rst_n),
    .rst_sync_n (rx_rst_sync_n)
  );

  rlm_reset_sync u_rst_apb (
    .clk        (clk_apb_root),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_async_n(apb_rst_n),
    .rst_sync_n (apb_rst_sync_n)
  );

  // ================================================================
  // Ingest and crossing buffer
  // ================================================================

  cfg_t        cfg;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_busy;
  logic        xbuf_wr_valid;
  logic        xbuf_wr_ready;
  logic [31:0] xbuf_wr_data;
  logic        xbuf_wr_flush;
  logic        xbuf_rd_valid;
  logic        xbuf_rd_ready;
  logic [31:0] xbuf_rd_data;
  logic        xbuf_rd_flush;
  logic [15:0] short_count;
  logic [15:0] stray_count;
  logic [3:0]  ingest_gen;
  logic        mbist_hold;

  rlm_ingest u_ingest (
    .clk            (clk_rx_root),
    .rst_n          (rx_rst_n),
    .scan_se        (scan_se),
    .flush          (xbuf_wr_flush),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .elem_data      (elem_data),
    .elem_symbol    (elem_symbol),
    .elem_subcarrier(elem_subcarrier),
    .cfg_req        (cfg_req),
    .cfg            (cfg),
    .cfg_ack        (cfg_ack),
    .cfg_busy       (cfg_busy),
    .wr_valid       (xbuf_wr_valid),
    .wr_ready       (xbuf_wr_ready),
    .wr_data        (xbuf_wr_data),
    .short_count    (short_count),
    .stray_count    (stray_count),
    .gen            (ingest_gen)
  );

  logic        xram_a_en;
  logic [7:0]  xram_a_addr;
  logic [31:0] xram_a_wdata;
  logic        xram_b_en;
  logic [7:0]  xram_b_addr;
  logic [31:0] xram_b_rdata;

  rlm_xbuf u_xbuf (
    .wr_clk     (clk_rx_root),
    .wr_rst_n   (rx_rst_sync_n),
    .rd_clk     (clk_dsp_root),
    .rd_rst_n   (dsp_rst_sync_n),
    .scan_se    (scan_se),
    .hold       (mbist_hold),
    .wr_valid   (xbuf_wr_valid),
    .wr_ready   (xbuf_wr_ready),
    .wr_data    (xbuf_wr_data),
    .wr_flush   (xbuf_wr_flush),
    .rd_valid   (xbuf_rd_valid),
    .rd_ready   (xbuf_rd_ready),
    .rd_data    (xbuf_rd_data),
    .rd_flush   (xbuf_rd_flush),
    .ram_a_en   (xram_a_en),
    .ram_a_addr (xram_a_addr),
    .ram_a_wdata(xram_a_wdata),
    .ram_b_en   (xram_b_en),
    .ram_b_addr (xram_b_addr),
    .ram_b_rdata(xram_b_rdata)
  );

  // ================================================================
  // Combiner
  // ================================================================

  logic        clear;
  logic        nbr_valid;
  logic        nbr_ready;
  logic [31:0] nbr_data;
  logic        hdr_valid;
  logic [1:0]  hdr_s;
  logic        hdr_half;
  wcfg_t       wcfg;
  logic        nbr_busy;

  logic        acc0_en;
  logic        acc0_we;
  logic [7:0]  acc0_addr;
  logic [47:0] acc0_wdata;
  logic [47:0] acc0_rdata;
  logic        acc1_en;
  logic        acc1_we;
  logic [7:0]  acc1_addr;
  logic [47:0] acc1_wdata;
  logic [47:0] acc1_rdata;
  logic        iacc_en;
  logic [7:0]  iacc_addr;
  logic [47:0] iacc_rdata;

  logic        win_done;
  logic        win_bank;
  logic [7:0]  win_num;
  wcfg_t       win_cfg;
  logic        interp_busy;

  logic        sp_en;
  logic        sp_port;
  logic        sp_we;
  logic [5:0]  sp_addr;
  logic [31:0] sp_wdata;
  logic [31:0] sp_rdata;

  logic        sf_done;
  logic [3:0]  sf_subframe;
  logic        sf_half;
  logic [7:0]  sf_win_num;
  logic        sf_use_cur;
  logic        sf_prev_ok;
  wcfg_t       sf_cfg;
  logic        map_done;
  logic        noise_rd_half;
  logic [3:0]  noise_rd_prb;
  logic [26:0] noise_rd_data;

  logic [23:0] freq;
  logic [15:0] resync_count;

  rlm_combiner u_combiner (
    .clk          (clk_dsp_root),
    .rst_n        (dsp_rst_n),
    .rst_sync_n   (dsp_rst_sync_n),
    .scan_se      (scan_se),
    .flush        (xbuf_rd_flush),
    .clear        (clear),
    .in_valid     (xbuf_rd_valid),
    .in_ready     (xbuf_rd_ready),
    .in_data      (xbuf_rd_data),
    .nbr_valid    (nbr_valid),
    .nbr_ready    (nbr_ready),
    .nbr_data     (nbr_data),
    .hdr_valid    (hdr_valid),
    .hdr_s        (hdr_s),
    .hdr_half     (hdr_half),
    .wcfg         (wcfg),
    .nbr_busy     (nbr_busy),
    .acc0_en      (acc0_en),
    .acc0_we      (acc0_we),
    .acc0_addr    (acc0_addr),
    .acc0_wdata   (acc0_wdata),
    .acc0_rdata   (acc0_rdata),
    .acc1_en      (acc1_en),
    .acc1_we      (acc1_we),
    .acc1_addr    (acc1_addr),
    .acc1_wdata   (acc1_wdata),
    .acc1_rdata   (acc1_rdata),
    .iacc_en      (iacc_en),
    .iacc_addr    (iacc_addr),
    .iacc_rdata   (iacc_rdata),
    .win_done     (win_done),
    .win_bank     (win_bank),
    .win_num      (win_num),
    .win_cfg      (win_cfg),
    .interp_busy  (interp_busy),
    .sp_en        (sp_en),
    .sp_port      (sp_port),
    .sp_we        (sp_we),
    .sp_addr      (sp_addr),
    .sp_wdata     (sp_wdata),
    .sp_rdata     (sp_rdata),
    .sf_done      (sf_done),
    .sf_subframe  (sf_subframe),
    .sf_half      (sf_half),
    .sf_win_num   (sf_win_num),
    .sf_use_cur   (sf_use_cur),
    .sf_prev_ok   (sf_prev_ok),
    .sf_cfg       (sf_cfg),
    .map_done     (map_done),
    .noise_rd_half(noise_rd_half),
    .noise_rd_prb (noise_rd_prb),
    .noise_rd_data(noise_rd_data),
    .freq         (freq),
    .resync_count (resync_count)
  );

  // ================================================================
  // Interference estimator
  // ================================================================

  logic        ivar_en;
  logic        ivar_we;
  logic [7:0]  ivar_addr;
  logic [15:0] ivar_wdata;
  logic [15:0] ivar_rdata;
  logic        avg_rd_half;
  logic [2:0]  avg_rd_group;
  logic [23:0] avg_rd_data0;
  logic [23:0] avg_rd_data1;

  rlm_interf u_interf (
    .clk       (clk_dsp_root),
    .rst_n     (dsp_rst_n),
    .rst_sync_n(dsp_rst_sync_n),
    .scan_se   (scan_se),
    .clear     (clear),
    .nbr_valid (nbr_valid),
    .nbr_ready (nbr_ready),
    .nbr_data  (nbr_data),
    .hdr_valid (hdr_valid),
    .hdr_s     (hdr_s),
    .hdr_half  (hdr_half),
    .wcfg      (wcfg),
    .nbr_busy  (nbr_busy),
    .ivar_en   (ivar_en),
    .ivar_we   (ivar_we),
    .ivar_addr (ivar_addr),
    .ivar_wdata(ivar_wdata),
    .ivar_rdata(ivar_rdata),
    .avg_rd_half (avg_rd_half),
    .avg_rd_group(avg_rd_group),
    .avg_rd_data0(avg_rd_data0),
    .avg_rd_data1(avg_rd_data1)
  );

  // ================================================================
  // Interpolator
  // ================================================================

  logic        coef_en;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [31:0] coef_rdata;
  logic        ctbl_req;
  logic        ctbl_we;
  logic [7:0]  ctbl_addr;
  logic [31:0] ctbl_wdata;
  logic        ctbl_ack;
  logic [31:0] ctbl_rdata;

  logic        est0_en;
  logic        est0_we;
  logic [8:0]  est0_addr;
  logic [31:0] est0_wdata;
  logic [31:0] est0_rdata;
  logic        est1_en;
  logic        est1_we;
  logic [8:0]  est1_addr;
  logic [31:0] est1_wdata;
  logic [31:0] est1_rdata;

  logic        er_req;
  logic        er_half;
  logic [7:0]  er_addr;
  logic        er_gnt;
  logic        er_rvalid;
  logic [31:0] er_rdata0;
  logic [31:0] er_rdata1;
  logic        est_done;
  logic [7:0]  est_num;
  logic [15:0] interp_cycles;

  rlm_interp #(
    .LANES(LANES)
  ) u_interp (
    .clk          (clk_dsp_root),
    .rst_n        (dsp_rst_n),
    .rst_sync_n   (dsp_rst_sync_n),
    .scan_se      (scan_se),
    .clear        (clear),
    .win_done     (win_done),
    .win_bank     (win_bank),
    .win_num      (win_num),
    .win_cfg      (win_cfg),
    .busy         (interp_busy),
    .iacc_en      (iacc_en),
    .iacc_addr    (iacc_addr),
    .iacc_rdata   (iacc_rdata),
    .coef_en      (coef_en),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .ctbl_req     (ctbl_req),
    .ctbl_we      (ctbl_we),
    .ctbl_addr    (ctbl_addr),
    .ctbl_wdata   (ctbl_wdata),
    .ctbl_ack     (ctbl_ack),
    .ctbl_rdata   (ctbl_rdata),
    .est0_en      (est0_en),
    .est0_we      (est0_we),
    .est0_addr    (est0_addr),
    .est0_wdata   (est0_wdata),
    .est0_rdata   (est0_rdata),
    .est1_en      (est1_en),
    .est1_we      (est1_we),
    .est1_addr    (est1_addr),
    .est1_wdata   (est1_wdata),
    .est1_rdata   (est1_rdata),
    .sp_en        (sp_en),
    .sp_port      (sp_port),
    .sp_we        (sp_we),
    .sp_addr      (sp_addr),
    .sp_wdata     (sp_wdata),
    .sp_rdata     (sp_rdata),
    .er_req       (er_req),
    .er_half      (er_half),
    .er_addr      (er_addr),
    .er_gnt       (er_gnt),
    .er_rvalid    (er_rvalid),
    .er_rdata0    (er_rdata0),
    .er_rdata1    (er_rdata1),
    .est_done     (est_done),
    .est_num      (est_num),
    .interp_cycles(interp_cycles)
  );

  // ================================================================
  // Mapper
  // ================================================================

  logic        bler_en;
  logic        bler_we;
  logic [7:0]  bler_addr;
  logic [15:0] bler_wdata;
  logic [15:0] bler_rdata;
  logic        btbl_req;
  logic        btbl_we;
  logic [7:0]  btbl_addr;
  logic [15:0] btbl_wdata;
  logic        btbl_ack;
  logic [15:0] btbl_rdata;
  logic [15:0] record_count;

  rlm_mapper u_mapper (
    .clk          (clk_dsp_root),
    .rst_n        (dsp_rst_n),
    .rst_sync_n   (dsp_rst_sync_n),
    .scan_se      (scan_se),
    .clear        (clear),
    .sf_done      (sf_done),
    .sf_subframe  (sf_subframe),
    .sf_half      (sf_half),
    .sf_win_num   (sf_win_num),
    .sf_use_cur   (sf_use_cur),
    .sf_prev_ok   (sf_prev_ok),
    .sf_cfg       (sf_cfg),
    .map_done     (map_done),
    .est_done     (est_done),
    .est_num      (est_num),
    .er_req       (er_req),
    .er_half      (er_half),
    .er_addr      (er_addr),
    .er_gnt       (er_gnt),
    .er_rvalid    (er_rvalid),
    .er_rdata0    (er_rdata0),
    .er_rdata1    (er_rdata1),
    .avg_rd_half  (avg_rd_half),
    .avg_rd_group (avg_rd_group),
    .avg_rd_data0 (avg_rd_data0),
    .avg_rd_data1 (avg_rd_data1),
    .noise_rd_half(noise_rd_half),
    .noise_rd_prb (noise_rd_prb),
    .noise_rd_data(noise_rd_data),
    .bler_en      (bler_en),
    .bler_we      (bler_we),
    .bler_addr    (bler_addr),
    .bler_wdata   (bler_wdata),
    .bler_rdata   (bler_rdata),
    .btbl_req     (btbl_req),
    .btbl_we      (btbl_we),
    .btbl_addr    (btbl_addr),
    .btbl_wdata   (btbl_wdata),
    .btbl_ack     (btbl_ack),
    .btbl_rdata   (btbl_rdata),
    .ind_valid    (ind_valid),
    .ind_ready    (ind_ready),
    .ind_data     (ind_data),
    .record_count (record_count)
  );

  // ================================================================
  // Register file
  // ================================================================

  rlm_regs u_regs (
    .apb_clk       (clk_apb_root),
    .apb_rst_n     (apb_rst_n),
    .rx_clk        (clk_rx_root),
    .rx_rst_n      (rx_rst_n),
    .dsp_clk       (clk_dsp_root),
    .dsp_rst_n     (dsp_rst_n),
    .dsp_rst_sync_n(dsp_rst_sync_n),
    .scan_se       (scan_se),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cfg           (cfg),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_busy      (cfg_busy),
    .short_count   (short_count),
    .stray_count   (stray_count),
    .gen           (ingest_gen),
    .interp_cycles (interp_cycles),
    .freq          (freq),
    .resync_count  (resync_count),
    .record_count  (record_count),
    .ctbl_req      (ctbl_req),
    .ctbl_we       (ctbl_we),
    .ctbl_addr     (ctbl_addr),
    .ctbl_wdata    (ctbl_wdata),
    .ctbl_ack      (ctbl_ack),
    .ctbl_rdata    (ctbl_rdata),
    .btbl_req      (btbl_req),
    .btbl_we       (btbl_we),
    .btbl_addr     (btbl_addr),
    .btbl_wdata    (btbl_wdata),
    .btbl_ack      (btbl_ack),
    .btbl_rdata    (btbl_rdata),
    .bist_busy     (mbist_hold),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ================================================================
  // Memory BIST
  // ================================================================

  logic       bist_start_sync;
  logic       bist_run;
  logic [7:0] bist_unit_done;
  logic [7:0] bist_unit_fail;

  // Reset high, so that a level held through a reset is no edge
  rlm_sync #(
    .RESET_VALUE(1'b1)
  ) u_bist_start_sync (
    .clk  (clk_dsp_root),
    .rst_n(dsp_rst_n),
    .d    (bist_start),
    .q    (bist_start_sync)
  );

  rlm_mbist u_mbist (
    .clk        (clk_dsp_root),
    .rst_n      (dsp_rst_sync_n),
    .bist_start (bist_start_sync),
    .memory_done(bist_unit_done),
    .memory_fail(bist_unit_fail),
    .hold       (mbist_hold),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ================================================================
  // SRAM macros
  // ================================================================

  rlm_sram_dp u_xbuf_ram (
    .clk_a       (clk_rx_root),
    .write_a     (xram_a_en),
    .addr_a      (xram_a_addr),
    .wdata_a     (xram_a_wdata),
    .clk_b       (clk_dsp_root),
    .rst_b_sync_n(dsp_rst_sync_n),
    .read_b      (xram_b_en),
    .addr_b      (xram_b_addr),
    .rdata_b     (xram_b_rdata),
    .bist_run    (bist_run),
    .bist_done   (bist_unit_done[0]),
    .bist_fail   (bist_unit_fail[0])
  );

  rlm_sram_sp #(
    .WORDS(256),
    .BITS (48)
  ) u_acc0_ram (
    .clk       (clk_dsp_root),
    .rst_sync_n(dsp_rst_sync_n),
    .enable    (acc0_en),
    .write     (acc0_we),
    .addr      (acc0_addr),
    .wdata     (acc0_wdata),
    .rdata     (acc0_rdata),
    .bist_run  (bist_run),
    .bist_done (bist_unit_done[1]),
    .bist_fail (bist_unit_fail[1])
  );

  rlm_sram_sp #(
    .WORDS(256),
    .BITS (48)
  ) u_acc1_ram (
    .clk       (clk_dsp_root),
    .rst_sync_n(dsp_rst_sync_n),
    .enable    (acc1_en),
    .write     (acc1_we),
    .addr      (acc1_addr),
    .wdata     (acc1_wdata),
    .rdata     (acc1_rdata),
    .bist_run  (bist_run),
    .bist_done (bist_unit_done[2]),
    .bist_fail (bist_unit_fail[2])
  );

  rlm_sram_sp #(
    .WORDS(512),
    .BITS (32)
  ) u_est0_ram (
    .clk       (clk_dsp_root),
    .rst_sync_n(dsp_rst_sync_n),
    .enable    (est0_en),
    .write     (est0_we),
    .addr      (est0_addr),
    .wdata     (est0_wdata),
    .rdata     (est0_rdata),
    .bist_run  (bist_run),
    .bist_done (bist_unit_done[3]),
    .bist_fail (bist_unit_fail[3])
  );

  rlm_sram_sp #(
    .WORDS(512),
    .BITS (32)
  ) u_est1_ram (
    .clk       (clk_dsp_root),
    .rst_sync_n(dsp_rst_sync_n),
    .enable    (est1_en),
    .write     (est1_we),
    .addr      (est1_addr),
    .wdata     (est1_wdata),
    .rdata     (est1_rdata),
    .bist_run  (bist_run),
    .bist_done (bist_unit_done[4]),
    .bist_fail (bist_unit_fail[4])
  );

  rlm_sram_sp #(
    .WORDS(256),
    .BITS (32)
  ) u_coef_ram (
    .clk       (clk_dsp_root),
    .rst_sync_n(dsp_rst_sync_n),
    .enable    (coef_en),
    .write     (coef_we),
    .addr      (coef_addr),
    .wdata     (coef_wdata),
    .rdata     (coef_rdata),
    .bist_run  (bist_run),
    .bist_done (bist_unit_done[5]),
    .bist_fail (bist_unit_fail[5])
  );

  rlm_sram_sp #(
    .WORDS(256),
    .BITS (16)
  ) u_ivar_ram (
    .clk       (clk_dsp_root),
    .rst_sync_n(dsp_rst_sync_n),
    .enable    (ivar_en),
    .write     (ivar_we),
    .addr      (ivar_addr),
    .wdata     (ivar_wdata),
    .rdata     (ivar_rdata),
    .bist_run  (bist_run),
    .bist_done (bist_unit_done[6]),
    .bist_fail (bist_unit_fail[6])
  );

  rlm_sram_sp #(
    .WORDS(256),
    .BITS (16)
  ) u_bler_ram (
    .clk       (clk_dsp_root),
    .rst_sync_n(dsp_rst_sync_n),
    .enable    (bler_en),
    .write     (bler_we),
    .addr      (bler_addr),
    .wdata     (bler_wdata),
    .rdata     (bler_rdata),
    .bist_run  (bist_run),
    .bist_done (bist_unit_done[7]),
    .bist_fail (bist_unit_fail[7])
  );

  // Scan outputs are driven by the chains stitched after placement
  assign scan_so = 8'd0;

endmodule
