// ------------------------------------------------------------------
// rlm_regs.sv
// APB3 register file with configuration apply
// ------------------------------------------------------------------

module rlm_regs
  import rlm_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        dsp_rst_sync_n,
  input  logic        scan_se,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits [1:0] are ignored
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output cfg_t        cfg,
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cfg_busy,

  input  logic [15:0] short_count,
  input  logic [15:0] stray_count,
  input  logic [3:0]  gen,

  input  logic [15:0] interp_cycles,
  input  logic [23:0] freq,
  input  logic [15:0] resync_count,
  input  logic [15:0] record_count,

  output logic        ctbl_req,
  output logic        ctbl_we,
  output logic [7:0]  ctbl_addr,
  output logic [31:0] ctbl_wdata,
  input  logic        ctbl_ack,
  input  logic [31:0] ctbl_rdata,

  output logic        btbl_req,
  output logic        btbl_we,
  output logic [7:0]  btbl_addr,
  output logic [15:0] btbl_wdata,
  input  logic        btbl_ack,
  input  logic [15:0] btbl_rdata,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h524C_4D01;

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_CELL          = 10'h004;
  localparam logic [9:0] ADDR_NEIGHBOR      = 10'h005;
  localparam logic [9:0] ADDR_WINDOW        = 10'h006;
  localparam logic [9:0] ADDR_EESM          = 10'h007;
  localparam logic [9:0] ADDR_THRESH        = 10'h008;
  localparam logic [9:0] ADDR_INTERP_CYCLES = 10'h010;
  localparam logic [9:0] ADDR_FREQ          = 10'h011;
  localparam logic [9:0] ADDR_RESYNC_COUNT  = 10'h012;
  localparam logic [9:0] ADDR_RECORD_COUNT  = 10'h013;
  localparam logic [9:0] ADDR_SHORT_COUNT   = 10'h014;
  localparam logic [9:0] ADDR_STRAY_COUNT   = 10'h015;
  localparam logic [9:0] ADDR_GEN           = 10'h016;
  localparam logic [9:0] ADDR_TBL_ADDR      = 10'h040;
  localparam logic [9:0] ADDR_TBL_DATA      = 10'h041;

  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    WAIT_FREE,
    REQUEST
  } state_t;

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_REQUEST,
    APPLY_RELEASE
  } apply_t;

  // Status from the other domains
  logic        rx_in_reset;
  logic        rx_in_reset_last;
  logic        dsp_in_reset;
  logic [2:0]  bist_seen;
  logic        bist_done_view;
  logic        cfg_ack_seen;
  logic        cfg_busy_seen;
  logic        rx_ack;
  logic        rx_ack_seen;
  logic        rx_busy;
  logic        rx_busy_seen;
  logic        dsp_ack;
  logic        dsp_ack_seen;
  logic        dsp_busy;
  logic        dsp_busy_seen;

  // Transfer
  state_t      state;
  logic        transfer_start;
  logic        finish;
  logic [9:0]  word;
  logic        mapped;
  logic        remote;
  logic        remote_dsp;
  logic        remote_blocked;
  logic        remote_busy;
  logic [31:0] local_value;
  logic        request_ack;
  logic        request_busy;
  logic        request_in_reset;

  // Held request toward an agent
  logic        rx_request;
  logic        dsp_request;
  logic        request_dsp;
  logic [2:0]  request_select;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        request_table;
  logic [7:0]  request_index;
  logic [15:0] rx_value;
  logic [31:0] dsp_value;
  logic        dsp_error;

  // Registers
  /* verilator lint_off MULTIDRIVEN */
  cfg_t        staged;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]  table_index;
  logic        table_select;
  logic        table_step;

  // Apply queue
  apply_t      apply_state;
  logic        apply_queued;
  logic        apply_copy;
  logic        apply_default;
  logic        apply_write;
  logic        apply_start;
  logic        rx_leaves_reset;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------
  // An rx reset that ends while the apb domain is in reset is not seen
  // as leaving reset: the default apply covers it.
  rlm_sync u_rx_reset_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (!rx_rst_n),
    .q    (rx_in_reset)
  );

  rlm_sync u_rx_ack_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (rx_ack),
    .q    (rx_ack_seen)
  );

  rlm_sync u_cfg_ack_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (cfg_ack),
    .q    (cfg_ack_seen)
  );

  rlm_sync u_dsp_reset_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (!dsp_rst_n),
    .q    (dsp_in_reset)
  );

  rlm_sync u_dsp_ack_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (dsp_ack),
    .q    (dsp_ack_seen)
  );

  // An agent counts as busy until it is seen free after an apb reset,
  // because the request that the reset cut may still be running there.
  rlm_sync #(
    .RESET_VALUE(1'b1)
  ) u_rx_busy_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (rx_busy),
    .q    (rx_busy_seen)
  );

  rlm_sync #(
    .RESET_VALUE(1'b1)
  ) u_dsp_busy_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (dsp_busy),
    .q    (dsp_busy_seen)
  );

  rlm_sync #(
    .RESET_VALUE(1'b1)
  ) u_cfg_busy_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (cfg_busy),
    .q    (cfg_busy_seen)
  );

  rlm_sync #(
    .WIDTH(3)
  ) u_bist_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    ({bist_busy, bist_done, bist_fail}),
    .q    (bist_seen)
  );

  // Done is shown a cycle late, so fail has settled when it is seen
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bist_done_view   <= 1'b0;
      rx_in_reset_last <= 1'b0;
    end else begin
      bist_done_view   <= bist_seen[1];
      rx_in_reset_last <= rx_in_reset;
    end
  end

  assign rx_leaves_reset = rx_in_reset_last && !rx_in_reset;

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------
  // A transfer starts on psel alone: the setup phase of an access made
  // just after the apb reset may fall in the synchronizer's release.
  assign transfer_start = apb_psel;
  assign finish         = apb_psel && apb_penable && apb_pready;
  assign word           = apb_paddr[11:2];

  always_comb begin
    mapped      = 1'b1;
    remote      = 1'b0;
    remote_dsp  = 1'b0;
    local_value = 32'd0;
    case (word)
      ADDR_ID:            local_value = ID_VALUE;
      ADDR_CTRL:          local_value = {31'd0, apply_queued || apply_state != APPLY_IDLE};
      ADDR_STATUS:        local_value = {27'd0, bist_seen[0] && bist_done_view, bist_done_view, bist_seen[2], dsp_in_reset, rx_in_reset};
      ADDR_CELL:          local_value = {8'd0, staged.seq_offset, 7'd0, staged.own_pci};
      ADDR_NEIGHBOR:      local_value = {staged.n2_en, 6'd0, staged.n2_pci, staged.n1_en, 6'd0, staged.n1_pci};
      ADDR_WINDOW:        local_value = {9'd0, staged.loop_gain, 8'd0, staged.reps};
      ADDR_EESM:          local_value = {staged.eesm_beta, staged.eesm_scale};
      ADDR_THRESH:        local_value = {staged.qout, staged.qin};
      ADDR_TBL_ADDR:      local_value = {23'd0, table_select, table_index};
      ADDR_INTERP_CYCLES,
      ADDR_FREQ,
      ADDR_RESYNC_COUNT,
      ADDR_RECORD_COUNT:  begin
        remote     = !apb_pwrite;
        remote_dsp = 1'b1;
      end
      ADDR_SHORT_COUNT,
      ADDR_STRAY_COUNT,
      ADDR_GEN:           remote = !apb_pwrite;
      ADDR_TBL_DATA:      begin
        remote     = 1'b1;
        remote_dsp = 1'b1;
      end
      default:            mapped = 1'b0;
    endcase
  end

  // A (d) or (r) access fails at once while its domain is in reset,
  // and a table access while the memory test runs.
  assign remote_blocked = remote_dsp ? (dsp_in_reset || (word == ADDR_TBL_DATA && bist_seen[2])) : rx_in_reset;

  // ---------------------------------------------------------------
  // Transfer
  // ---------------------------------------------------------------
  assign remote_busy      = remote_dsp ? dsp_busy_seen : rx_busy_seen;
  assign request_ack      = request_dsp ? dsp_ack_seen : rx_ack_seen;
  assign request_busy     = request_dsp ? dsp_busy_seen : rx_busy_seen;
  assign request_in_reset = request_dsp ? dsp_in_reset : rx_in_reset;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state       <= IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      rx_request  <= 1'b0;
      dsp_request <= 1'b0;
      request_dsp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (transfer_start && remote && !remote_blocked) begin
            state       <= remote_busy ? WAIT_FREE : REQUEST;
            request_dsp <= remote_dsp;
            rx_request  <= !remote_dsp && !remote_busy;
            dsp_request <= remote_dsp && !remote_busy;
          end else if (transfer_start) begin
            state       <= RESPOND;
            apb_pready  <= 1'b1;
            apb_pslverr <= !mapped || remote;
            apb_prdata  <= (mapped && !remote && !apb_pwrite) ? local_value : 32'd0;
          end
        end

        // The agent still ends the previous request
        WAIT_FREE: begin
          if (request_in_reset) begin
            state       <= RESPOND;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (!request_busy) begin
            state       <= REQUEST;
            rx_request  <= !request_dsp;
            dsp_request <= request_dsp;
          end
        end

        REQUEST: begin
          if (request_ack || request_in_reset) begin
            state       <= RESPOND;
            apb_pready  <= 1'b1;
            rx_request  <= 1'b0;
            dsp_request <= 1'b0;
          end
          if (request_in_reset) begin
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (request_ack && request_dsp) begin
            apb_pslverr <= dsp_error;
            apb_prdata  <= (dsp_error || apb_pwrite) ? 32'd0 : dsp_value;
          end else if (request_ack) begin
            apb_pslverr <= 1'b0;
            apb_prdata  <= {16'd0, rx_value};
          end
        end

        default: begin
          if (finish) begin
            state      <= IDLE;
            apb_pready <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request fields, held until the next request. The agents may still
  // take them after an apb reset has cleared the request, so they have
  // no reset and are not captured while the domain is in reset.
  logic request_clk;

  rlm_clkgate u_gate_request (
    .clk         (apb_clk),
    .enable      (apb_rst_n && state == IDLE && transfer_start && remote),
    .test_enable (scan_se),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_select <= (word == ADDR_TBL_DATA) ? 3'd4 : {1'b0, word[1:0]};
    request_write  <= apb_pwrite;
    request_wdata  <= apb_pwdata;
    request_table  <= table_select;
    request_index  <= table_index;
  end

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------
  assign apply_write = finish && apb_pwrite && !apb_pslverr && (word == ADDR_CTRL) && apb_pwdata[0];
  assign table_step  = finish && !apb_pslverr && (word == ADDR_TBL_DATA);

  // One gate per register word, except the 15 bits of WINDOW. The gates
  // also open while apb_rst_n is low, so that the words take their reset
  // value in simulation even when the reset has no falling edge.
  logic       register_write;
  logic [3:0] word_clk;

  assign register_write = finish && apb_pwrite && !apb_pslverr;

  rlm_clkgate u_gate_cell (
    .clk         (apb_clk),
    .enable      ((register_write && word == ADDR_CELL) || !apb_rst_n),
    .test_enable (scan_se),
    .gclk        (word_clk[0])
  );

  rlm_clkgate u_gate_neighbor (
    .clk         (apb_clk),
    .enable      ((register_write && word == ADDR_NEIGHBOR) || !apb_rst_n),
    .test_enable (scan_se),
    .gclk        (word_clk[1])
  );

  rlm_clkgate u_gate_eesm (
    .clk         (apb_clk),
    .enable      ((register_write && word == ADDR_EESM) || !apb_rst_n),
    .test_enable (scan_se),
    .gclk        (word_clk[2])
  );

  rlm_clkgate u_gate_thresh (
    .clk         (apb_clk),
    .enable      ((register_write && word == ADDR_THRESH) || !apb_rst_n),
    .test_enable (scan_se),
    .gclk        (word_clk[3])
  );

  always_ff @(posedge word_clk[0] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      staged.own_pci    <= CFG_DEFAULT.own_pci;
      staged.seq_offset <= CFG_DEFAULT.seq_offset;
    end else begin
      staged.own_pci    <= apb_pwdata[8:0];
      staged.seq_offset <= apb_pwdata[23:16];
    end
  end

  always_ff @(posedge word_clk[1] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      staged.n1_pci <= CFG_DEFAULT.n1_pci;
      staged.n1_en  <= CFG_DEFAULT.n1_en;
      staged.n2_pci <= CFG_DEFAULT.n2_pci;
      staged.n2_en  <= CFG_DEFAULT.n2_en;
    end else begin
      staged.n1_pci <= apb_pwdata[8:0];
      staged.n1_en  <= apb_pwdata[15];
      staged.n2_pci <= apb_pwdata[24:16];
      staged.n2_en  <= apb_pwdata[31];
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      staged.reps      <= CFG_DEFAULT.reps;
      staged.loop_gain <= CFG_DEFAULT.loop_gain;
    end else if (register_write && word == ADDR_WINDOW) begin
      staged.reps      <= apb_pwdata[7:0];
      staged.loop_gain <= apb_pwdata[22:16];
    end
  end

  always_ff @(posedge word_clk[2] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      staged.eesm_scale <= CFG_DEFAULT.eesm_scale;
      staged.eesm_beta  <= CFG_DEFAULT.eesm_beta;
    end else begin
      staged.eesm_scale <= apb_pwdata[15:0];
      staged.eesm_beta  <= apb_pwdata[31:16];
    end
  end

  always_ff @(posedge word_clk[3] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      staged.qin  <= CFG_DEFAULT.qin;
      staged.qout <= CFG_DEFAULT.qout;
    end else begin
      staged.qin  <= apb_pwdata[15:0];
      staged.qout <= apb_pwdata[31:16];
    end
  end

  // INDEX steps after every TBL_DATA access that ends without error
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      table_index  <= 8'd0;
      table_select <= 1'b0;
    end else if (finish && apb_pwrite && word == ADDR_TBL_ADDR) begin
      table_index  <= apb_pwdata[7:0];
      table_select <= apb_pwdata[8];
    end else if (table_step) begin
      table_index <= table_index + 8'd1;
    end
  end

  // ---------------------------------------------------------------
  // Apply queue and four-phase request to ingest
  // ---------------------------------------------------------------
  // An apb reset queues the defaults. The end of an rx reset queues the
  // applied values again. In APPLY_IDLE ingest reads free except after
  // an apb reset, so only the default apply, and an APPLY that joins it,
  // wait for cfg_busy_seen.
  assign apply_start = (apply_state == APPLY_IDLE) && apply_queued && !cfg_busy_seen;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apply_state <= APPLY_IDLE;
      cfg_req     <= 1'b0;
    end else begin
      case (apply_state)
        APPLY_IDLE: begin
          if (apply_start) begin
            apply_state <= APPLY_REQUEST;
            cfg_req     <= 1'b1;
          end
        end
        APPLY_REQUEST: begin
          if (cfg_ack_seen) begin
            apply_state <= APPLY_RELEASE;
            cfg_req     <= 1'b0;
          end
        end
        default: begin
          // In flight until ingest reads free, one rx_clk cycle after
          // its acknowledge falls: an APPLY written meanwhile is queued,
          // and one written in APPLY_IDLE starts at the next edge
          if (!cfg_ack_seen && !cfg_busy_seen) begin
            apply_state <= APPLY_IDLE;
          end
        end
      endcase
    end
  end

  // Applied values, stable while the request is high. Ingest may still
  // take them after an apb reset has cleared the request, so they have no
  // reset: the default apply loads the defaults when it starts. Its start
  // waits for ingest's busy level, and the staged registers may be written
  // by then, so it loads CFG_DEFAULT and not the staged registers, unless
  // an APPLY written before or in its start cycle has joined it.
  logic cfg_clk;

  rlm_clkgate u_gate_cfg (
    .clk         (apb_clk),
    .enable      (apply_start && (apply_copy || apply_write)),
    .test_enable (scan_se),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg <= (apply_default && !apply_write) ? CFG_DEFAULT : staged;
  end

  // A write of APPLY in the cycle of a start joins that start. An apb
  // reset queues the default apply (apply_copy and apply_default), and a
  // write of APPLY before it starts turns it into a copy of the staged
  // registers.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apply_queued  <= 1'b1;
      apply_copy    <= 1'b1;
      apply_default <= 1'b1;
    end else if (apply_start) begin
      apply_queued  <= rx_leaves_reset;
      apply_copy    <= 1'b0;
      apply_default <= 1'b0;
    end else begin
      if (apply_write || rx_leaves_reset) begin
        apply_queued <= 1'b1;
      end
      if (apply_write) begin
        apply_copy    <= 1'b1;
        apply_default <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Agents
  // ---------------------------------------------------------------
  rlm_regs_rx_agent u_rx_agent (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .scan_se    (scan_se),
    .request    (rx_request),
    .select     (request_select[1:0]),
    .ack        (rx_ack),
    .busy       (rx_busy),
    .value      (rx_value),
    .short_count(short_count),
    .stray_count(stray_count),
    .gen        (gen)
  );

  rlm_regs_dsp_agent u_dsp_agent (
    .clk          (dsp_clk),
    .rst_sync_n   (dsp_rst_sync_n),
    .scan_se      (scan_se),
    .request      (dsp_request),
    .select       (request_select),
    .write        (request_write),
    .table_select (request_table),
    .index        (request_index),
    .wdata        (request_wdata),
    .ack          (dsp_ack),
    .busy         (dsp_busy),
    .error        (dsp_error),
    .value        (dsp_value),
    .interp_cycles(interp_cycles),
    .freq         (freq),
    .resync_count (resync_count),
    .record_count (record_count),
    .bist_busy    (bist_busy),
    .ctbl_req     (ctbl_req),
    .ctbl_we      (ctbl_we),
    .ctbl_addr    (ctbl_addr),
    .ctbl_wdata   (ctbl_wdata),
    .ctbl_ack     (ctbl_ack),
    .ctbl_rdata   (ctbl_rdata),
    .btbl_req     (btbl_req),
    .btbl_we      (btbl_we),
    .btbl_addr    (btbl_addr),
    .btbl_wdata   (btbl_wdata),
    .btbl_ack     (btbl_ack),
    .btbl_rdata   (btbl_rdata)
  );

endmodule
