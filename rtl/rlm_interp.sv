// ------------------------------------------------------------------
// rlm_interp.sv
// Wiener interpolator and estimate RAM arbiter
// ------------------------------------------------------------------

module rlm_interp
  import rlm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        scan_se,
  input  logic        clear,

  // Window handover
  input  logic        win_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        win_bank,
  input  wcfg_t       win_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  win_num,
  output logic        busy,

  // Handed-over accumulator bank
  output logic        iacc_en,
  output logic [7:0]  iacc_addr,
  input  logic [47:0] iacc_rdata,

  // Coefficient RAM
  output logic        coef_en,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic [31:0] coef_rdata,

  // Coefficient table access
  input  logic        ctbl_req,
  input  logic        ctbl_we,
  input  logic [7:0]  ctbl_addr,
  input  logic [31:0] ctbl_wdata,
  output logic        ctbl_ack,
  output logic [31:0] ctbl_rdata,

  // Estimate RAMs
  output logic        est0_en,
  output logic        est0_we,
  output logic [8:0]  est0_addr,
  output logic [31:0] est0_wdata,
  input  logic [31:0] est0_rdata,
  output logic        est1_en,
  output logic        est1_we,
  output logic [8:0]  est1_addr,
  output logic [31:0] est1_wdata,
  input  logic [31:0] est1_rdata,

  // Single pilots of the combiner
  input  logic        sp_en,
  input  logic        sp_port,
  input  logic        sp_we,
  input  logic [5:0]  sp_addr,
  input  logic [31:0] sp_wdata,
  output logic [31:0] sp_rdata,

  // Estimate reads of the mapper
  input  logic        er_req,
  input  logic        er_half,
  input  logic [7:0]  er_addr,
  output logic        er_gnt,
  output logic        er_rvalid,
  output logic [31:0] er_rdata0,
  output logic [31:0] er_rdata1,

  // Window estimated
  output logic        est_done,
  output logic [7:0]  est_num,

  output logic [15:0] interp_cycles
);

  // Subcarriers of one class processed together in the inner phase
  localparam int BLOCK       = (LANES == 4) ? 2 : ((LANES == 3) ? 3 : 1);
  // Pilot window slots: one block's pilots plus the next block's new ones
  localparam int SLOTS       = 2 * BLOCK + 11;
  localparam int SLOT_BITS   = $clog2(SLOTS);
  localparam int DEPTH       = (LANES >= 3) ? 4 : 2;
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);
  localparam int PAIRS       = (LANES + 1) / 2;

  localparam logic [SLOT_BITS-1:0] SLOT_UPPER = SLOT_BITS'(52 % SLOTS);

  typedef enum logic [1:0] {
    W_IDLE,
    W_PREP,
    W_RUN,
    W_DRAIN
  } wstate_t;

  typedef enum logic [1:0] {
    PH_LOWER,
    PH_INNER,
    PH_UPPER
  } phase_t;

  typedef enum logic [2:0] {
    T_IDLE,
    T_ACCESS,
    T_LATENCY,
    T_ACK,
    T_RELEASE
  } tstate_t;

  wstate_t  wstate;
  phase_t   phase;
  tstate_t  tstate;

  // Pending and active window
  logic                   pending;
  logic [7:0]             pend_num;
  logic [8:0]             pend_pci;
  logic [7:0]             pend_reps;
  logic                   start;
  logic                   half;

  // Setup: RECIP and vshift
  logic [3:0]             prep_count;
  logic [8:0]             divisor;
  logic [7:0]             remainder;
  logic [8:0]             trial;
  logic [15:0]            recip;
  logic [8:0]             pci_bits;
  logic [2:0]             vshift;
  logic [3:0]             vshift_trial;
  logic [1:0]             a_next;
  logic [1:0]             a;
  logic                   parity;
  logic                   prep_last;

  // Schedule
  logic [4:0]             cls;
  logic [5:0]             gbase;
  logic [SLOT_BITS-1:0]   slot_base;
  logic                   group;
  logic [3:0]             tap;
  logic [5:0]             remain;
  logic [2:0]             blocks;
  logic [3:0]             jobs;
  logic                   group_last;
  logic                   window_last;
  logic                   mirror;
  logic [3:0]             tap_index;
  logic [7:0]             base_k;
  logic [6:0]             need;
  logic [6:0]             complete;
  logic [6:0]             limit;
  logic                   ready;
  logic                   issue;
  logic                   take;
  logic [7:0]             coef_index;

  // Lane jobs of the current group
  logic                   lane_valid [LANES];
  logic                   lane_port  [LANES];
  logic [7:0]             lane_k     [LANES];
  logic [SLOT_BITS-1:0]   lane_slot  [LANES];
  logic [1:0]             need_port  [2];

  // Issue pipeline flags
  logic                   valid_1;
  logic                   valid_2;
  logic                   valid_3;
  logic                   valid_4;
  logic                   valid_5;
  logic                   valid_6;
  logic                   valid_7;
  logic                   first_1;
  logic                   first_2;
  logic                   first_3;
  logic                   first_4;
  logic                   first_5;
  logic                   first_6;
  logic                   last_1;
  logic                   last_2;
  logic                   last_3;
  logic                   last_4;
  logic                   last_5;
  logic                   last_6;
  logic                   last_7;
  logic                   mirror_1;
  logic                   mirror_2;
  logic                   mirror_3;
  logic                   mirror_4;
  logic                   mirror_5;
  logic [SLOT_BITS-1:0]   slot_1 [LANES];
  logic [SLOT_BITS-1:0]   slot_2 [LANES];
  logic [SLOT_BITS-1:0]   slot_3 [LANES];
  logic [31:0]            coef_4;
  logic [31:0]            operand [LANES];
  logic                   done_7;

  // Results
  logic                   finish_valid [LANES];
  logic                   finish_port  [LANES];
  logic [7:0]             finish_k     [LANES];
  logic                   result_valid [LANES];
  logic                   result_port  [LANES];
  logic [7:0]             result_k     [LANES];
  logic [31:0]            result       [LANES];
  logic                   result_step  [PAIRS];

  // Pilot window
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][SLOTS-1:0][31:0] window;
  /* verilator lint_on MULTIDRIVEN */
  logic                   reading;
  logic                   pilot_valid;
  logic                   pilot_port;
  logic [SLOT_BITS-1:0]   pilot_slot;
  logic [31:0]            pilot_data;

  // Write queues and credits
  logic                   push      [2];
  logic [39:0]            push_data [2];
  logic                   queue_valid [2];
  logic [39:0]            queue_head  [2];
  logic                   pop       [2];
  logic [CREDIT_BITS-1:0] credit    [2];
  logic                   credits_full;

  // Estimate RAM arbiter
  logic                   sp_hit    [2];
  logic                   est_en    [2];
  logic                   est_we    [2];
  logic [8:0]             est_addr  [2];
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][31:0]       est_wdata;
  /* verilator lint_on MULTIDRIVEN */
  logic                   sp_port_1;
  logic                   sp_port_2;
  logic                   sp_port_3;
  logic                   er_gnt_1;
  logic                   er_gnt_2;

  // Issue span
  logic                   counting;
  logic [15:0]            span;

  // Table access
  logic                   table_accept;

  // ---------------------------------------------------------------
  // Window handover
  // ---------------------------------------------------------------
  // A window handed over while another is estimated waits here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (clear) begin
      pending <= 1'b0;
    end else if (win_done) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  logic pending_clk;

  rlm_clkgate u_gate_pending (
    .clk         (clk),
    .enable      (win_done),
    .test_enable (scan_se),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pend_num  <= win_num;
    pend_pci  <= win_cfg.own_pci;
    pend_reps <= win_cfg.reps;
  end

  assign start = (wstate == W_IDLE) && pending && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wstate <= W_IDLE;
    end else if (clear) begin
      wstate <= W_IDLE;
    end else begin
      case (wstate)
        W_IDLE: begin
          if (start) begin
            wstate <= W_PREP;
          end
        end
        W_PREP: begin
          if (prep_last) begin
            wstate <= W_RUN;
          end
        end
        W_RUN: begin
          if (issue && window_last) begin
            wstate <= W_DRAIN;
          end
        end
        default: begin
          if (credits_full) begin
            wstate <= W_IDLE;
          end
        end
      endcase
    end
  end

  // The gate also opens while rst_n is low, so that est_num takes its
  // reset value in simulation even when the reset has no falling edge.
  logic start_clk;

  rlm_clkgate u_gate_start (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_se),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_num <= '0;
    end else begin
      est_num <= pend_num;
    end
  end

  always_ff @(posedge start_clk) begin
    half    <= pend_num[0];
    divisor <= {1'b0, pend_reps} + 9'd1;
  end

  // ---------------------------------------------------------------
  // Setup: RECIP = floor(32768 / R) and vshift = pci mod 6
  // ---------------------------------------------------------------
  // Restoring division of 2^15, one quotient bit a cycle, and the
  // residue of the PCI taken MSB first in the first nine cycles.
  assign prep_last    = (wstate == W_PREP) && (prep_count == 4'd15);
  assign trial        = {remainder, (prep_count == 4'd0)};
  assign vshift_trial = {vshift, pci_bits[8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_count <= '0;
      vshift     <= '0;
    end else if (start) begin
      prep_count <= '0;
      vshift     <= '0;
    end else if (wstate == W_PREP) begin
      prep_count <= prep_count + 4'd1;
      if (prep_count < 4'd9) begin
        if (vshift_trial >= 4'd6) begin
          vshift <= 3'(vshift_trial - 4'd6);
        end else begin
          vshift <= vshift_trial[2:0];
        end
      end
    end
  end

  logic divider_clk;

  rlm_clkgate u_gate_divider (
    .clk         (clk),
    .enable      (start || (wstate == W_PREP)),
    .test_enable (scan_se),
    .gclk        (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (start) begin
      remainder <= '0;
      recip     <= '0;
      pci_bits  <= pend_pci;
    end else begin
      if (trial >= divisor) begin
        remainder <= 8'(trial - divisor);
        recip     <= {recip[14:0], 1'b1};
      end else begin
        remainder <= trial[7:0];
        recip     <= {recip[14:0], 1'b0};
      end
      pci_bits <= {pci_bits[7:0], 1'b0};
    end
  end

  assign a_next = (vshift >= 3'd3) ? 2'(vshift - 3'd3) : vshift[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a      <= '0;
      parity <= 1'b0;
    end else if (prep_last) begin
      a      <= a_next;
      parity <= (vshift >= 3'd3);
    end
  end

  // ---------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------
  // Lower edge (g0 = 0, classes 2 - a to 16, one subcarrier each),
  // inner blocks of BLOCK values of g0 from 0 to 52 (classes 17 to 19),
  // upper edge (g0 = 52, mirrored classes 17 down to a).
  assign remain = 6'd53 - gbase;

  always_comb begin
    if (phase != PH_INNER) begin
      blocks = 3'd1;
    end else if (remain < 6'(BLOCK)) begin
      blocks = remain[2:0];
    end else begin
      blocks = 3'(BLOCK);
    end
  end

  assign jobs        = {blocks, 1'b0};
  assign group_last  = ((5'(group) + 5'd1) * 5'(LANES)) >= 5'(jobs);
  assign window_last = (phase == PH_UPPER) && (cls == 5'(a)) && group_last && (tap == 4'd11);
  assign mirror      = (phase == PH_UPPER);
  assign tap_index   = mirror ? (4'd11 - tap) : tap;
  assign coef_index  = {cls, 3'd0} + {1'b0, cls, 2'd0} + {4'd0, tap};

  always_comb begin
    if (phase == PH_UPPER) begin
      base_k = 8'd191 + 8'(a) - 8'(cls);
    end else begin
      base_k = 8'({gbase, 1'b0}) + 8'(gbase) + 8'(cls) + 8'(a) - 8'd2;
    end
  end

  always_comb begin
    case (phase)
      PH_LOWER: need = 7'd12;
      PH_INNER: need = 7'(gbase) + 7'(blocks) + 7'd11;
      default:  need = 7'd64;
    endcase
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_job
    logic [3:0]           job;
    logic [1:0]           offset;
    logic [5:0]           slot_sum;

    assign job           = 4'(group) * 4'(LANES) + 4'(l);
    assign offset        = job[2:1];
    assign lane_valid[l] = (job < jobs);
    assign lane_port[l]  = job[0];
    assign lane_k[l]     = base_k + 8'(offset) + {5'd0, offset, 1'b0};
    assign slot_sum      = 6'(slot_base) + 6'(offset) + 6'(tap_index);
    assign lane_slot[l]  = (slot_sum >= 6'(SLOTS)) ? SLOT_BITS'(slot_sum - 6'(SLOTS))
                                                   : SLOT_BITS'(slot_sum);
  end

  always_comb begin
    need_port[0] = '0;
    need_port[1] = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l]) begin
        need_port[lane_port[l]] = need_port[lane_port[l]] + 2'd1;
      end
    end
  end

  // A group starts only with its pilots in the window and room in the
  // write queues for its estimates.
  assign ready = (complete >= need)
              && (CREDIT_BITS'(need_port[0]) <= credit[0])
              && (CREDIT_BITS'(need_port[1]) <= credit[1]);
  assign issue = (wstate == W_RUN) && !clear && ((tap != 4'd0) || ready);
  assign take  = issue && (tap == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= PH_LOWER;
      cls       <= '0;
      gbase     <= '0;
      slot_base <= '0;
      group     <= 1'b0;
      tap       <= '0;
    end else if (prep_last) begin
      phase     <= PH_LOWER;
      cls       <= 5'd2 - 5'(a_next);
      gbase     <= '0;
      slot_base <= '0;
      group     <= 1'b0;
      tap       <= '0;
    end else if (issue) begin
      if (tap != 4'd11) begin
        tap <= tap + 4'd1;
      end else begin
        tap <= '0;
        if (!group_last) begin
          group <= 1'b1;
        end else begin
          group <= 1'b0;
          case (phase)
            PH_LOWER: begin
              if (cls == 5'd16) begin
                phase <= PH_INNER;
              end
              cls <= cls + 5'd1;
            end
            PH_INNER: begin
              if (cls != 5'd19) begin
                cls <= cls + 5'd1;
              end else if (gbase + 6'(BLOCK) > 6'd52) begin
                phase     <= PH_UPPER;
                cls       <= 5'd17;
                gbase     <= 6'd52;
                slot_base <= SLOT_UPPER;
              end else begin
                cls   <= 5'd17;
                gbase <= gbase + 6'(BLOCK);
                if (5'(slot_base) + 5'(BLOCK) >= 5'(SLOTS)) begin
                  slot_base <= SLOT_BITS'(5'(slot_base) + 5'(BLOCK) - 5'(SLOTS));
                end else begin
                  slot_base <= SLOT_BITS'(5'(slot_base) + 5'(BLOCK));
                end
              end
            end
            default: begin
              cls <= cls - 5'd1;
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Issue pipeline
  // ---------------------------------------------------------------
  // Stage 1 holds the coefficient address. The coefficient word and
  // the window word arrive in stage 3 and are registered, so that the
  // multipliers have stage 4 to themselves. Stage 5 forms the complex
  // sum, stage 6 accumulates and stage 7 saturates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1 && !clear;
      valid_3 <= valid_2 && !clear;
      valid_4 <= valid_3 && !clear;
      valid_5 <= valid_4 && !clear;
      valid_6 <= valid_5 && !clear;
      valid_7 <= valid_6 && !clear;
    end
  end

  always_ff @(posedge clk) begin
    first_1  <= (tap == 4'd0);
    first_2  <= first_1;
    first_3  <= first_2;
    first_4  <= first_3;
    first_5  <= first_4;
    first_6  <= first_5;
    last_1   <= (tap == 4'd11);
    last_2   <= last_1;
    last_3   <= last_2;
    last_4   <= last_3;
    last_5   <= last_4;
    last_6   <= last_5;
    last_7   <= last_6;
    mirror_1 <= mirror;
    mirror_2 <= mirror_1;
    mirror_3 <= mirror_2;
    mirror_4 <= mirror_3;
    mirror_5 <= mirror_4;
  end

  assign done_7 = valid_7 && last_7;

  // Local copy of the coefficient word, shared by the lanes
  always_ff @(posedge clk) begin
    coef_4 <= coef_rdata;
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    always_ff @(posedge clk) begin
      slot_1[l] <= lane_slot[l];
      slot_2[l] <= slot_1[l];
      slot_3[l] <= slot_2[l];
    end

    // Lanes of an even count keep their port
    if (LANES % 2 == 0) begin : gen_fixed
      assign operand[l] = window[l % 2][slot_3[l]];
    end else begin : gen_moving
      logic port_1;
      logic port_2;
      logic port_3;

      always_ff @(posedge clk) begin
        port_1 <= lane_port[l];
        port_2 <= port_1;
        port_3 <= port_2;
      end

      assign operand[l] = window[port_3][slot_3[l]];
    end

    rlm_interp_lane u_lane (
      .clk       (clk),
      .scan_se   (scan_se),
      .pilot     (operand[l]),
      .coef      (coef_4),
      .conj      (mirror_5),
      .acc_en    (valid_6),
      .acc_first (first_6),
      .done      (done_7),
      .estimate  (result[l])
    );

    // Destination of the group's estimate, held until its result
    always_ff @(posedge clk) begin
      if (issue && (tap == 4'd11)) begin
        finish_valid[l] <= lane_valid[l];
        finish_port[l]  <= lane_port[l];
        finish_k[l]     <= lane_k[l];
      end
    end

    always_ff @(posedge clk) begin
      if (done_7) begin
        result_valid[l] <= finish_valid[l];
        result_port[l]  <= finish_port[l];
        result_k[l]     <= finish_k[l];
      end
    end
  end

  // ---------------------------------------------------------------
  // Coefficient RAM
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      coef_en <= 1'b0;
      coef_we <= 1'b0;
    end else begin
      coef_en <= table_accept || issue;
      coef_we <= table_accept && ctbl_we;
    end
  end

  always_ff @(posedge clk) begin
    if (table_accept) begin
      coef_addr <= ctbl_addr;
    end else if (issue) begin
      coef_addr <= coef_index;
    end
  end

  logic coef_wdata_clk;

  rlm_clkgate u_gate_coef_wdata (
    .clk         (clk),
    .enable      (table_accept),
    .test_enable (scan_se),
    .gclk        (coef_wdata_clk)
  );

  always_ff @(posedge coef_wdata_clk) begin
    coef_wdata <= ctbl_wdata;
  end

  // ---------------------------------------------------------------
  // Pilot window
  // ---------------------------------------------------------------
  // The fill may overwrite the slot of pilot g - SLOTS once the issue
  // has moved past it, so it runs up to g < gbase + SLOTS.
  assign limit = 7'(gbase) + 7'(SLOTS);

  rlm_interp_fill #(
    .SLOTS       (SLOTS)
  ) u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_sync_n  (rst_sync_n),
    .scan_se     (scan_se),
    .clear       (clear),
    .start       (prep_last),
    .parity      (parity),
    .recip       (recip),
    .limit       (limit),
    .iacc_en     (iacc_en),
    .iacc_addr   (iacc_addr),
    .iacc_rdata  (iacc_rdata),
    .reading     (reading),
    .pilot_valid (pilot_valid),
    .pilot_port  (pilot_port),
    .pilot_slot  (pilot_slot),
    .pilot_data  (pilot_data)
  );

  for (genvar p = 0; p < 2; p++) begin : gen_window_port
    for (genvar s = 0; s < SLOTS; s++) begin : gen_window_slot
      logic slot_clk;

      rlm_clkgate u_gate_window (
        .clk         (clk),
        .enable      (pilot_valid && (pilot_port == 1'(p)) && (pilot_slot == SLOT_BITS'(s))),
        .test_enable (scan_se),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        window[p][s] <= pilot_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
    end else if (prep_last) begin
      complete <= '0;
    end else if (pilot_valid && pilot_port) begin
      complete <= complete + 7'd1;
    end
  end

  assign busy = pending || (wstate == W_PREP) || reading;

  // ---------------------------------------------------------------
  // Write queues
  // ---------------------------------------------------------------
  // The lanes finish together. Each pair of lanes holds at most one
  // estimate per port and enters the queues one cycle after the pair
  // before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PAIRS; i++) begin
        result_step[i] <= 1'b0;
      end
    end else begin
      result_step[0] <= done_7 && !clear;
      for (int i = 1; i < PAIRS; i++) begin
        result_step[i] <= result_step[i-1] && !clear;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      push[p]      = 1'b0;
      push_data[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (result_step[l / 2] && result_valid[l] && (result_port[l] == 1'(p))) begin
          push[p]      = 1'b1;
          push_data[p] = {result_k[l], result[l]};
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_queue
    rlm_interp_queue #(
      .DEPTH (DEPTH),
      .WIDTH (40)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_se   (scan_se),
      .flush     (clear),
      .push      (push[p]),
      .push_data (push_data[p]),
      .pop       (pop[p]),
      .valid     (queue_valid[p]),
      .head      (queue_head[p])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_BITS'(DEPTH);
      end else if (clear || prep_last) begin
        credit[p] <= CREDIT_BITS'(DEPTH);
      end else begin
        credit[p] <= credit[p] - (take ? CREDIT_BITS'(need_port[p]) : '0) + CREDIT_BITS'(pop[p]);
      end
    end
  end

  assign credits_full = (credit[0] == CREDIT_BITS'(DEPTH)) && (credit[1] == CREDIT_BITS'(DEPTH));

  // ---------------------------------------------------------------
  // Estimate RAM arbiter
  // ---------------------------------------------------------------
  // Single pilots always win, then the write queue, then the mapper,
  // which reads both RAMs in one cycle.
  assign er_gnt = er_req && !sp_en && !queue_valid[0] && !queue_valid[1];

  for (genvar p = 0; p < 2; p++) begin : gen_arbiter
    assign sp_hit[p] = sp_en && (sp_port == 1'(p));
    assign pop[p]    = queue_valid[p] && !sp_hit[p] && !clear;

    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        est_en[p] <= 1'b0;
        est_we[p] <= 1'b0;
      end else begin
        est_en[p] <= sp_hit[p] || pop[p] || er_gnt;
        est_we[p] <= sp_hit[p] ? sp_we : pop[p];
      end
    end

    always_ff @(posedge clk) begin
      if (sp_hit[p]) begin
        est_addr[p] <= {3'b011, sp_addr};
      end else if (pop[p]) begin
        est_addr[p] <= {half, queue_head[p][39:32]};
      end else if (er_gnt) begin
        est_addr[p] <= {er_half, er_addr};
      end
    end

    logic wdata_clk;

    rlm_clkgate u_gate_est_wdata (
      .clk         (clk),
      .enable      (sp_hit[p] || pop[p]),
      .test_enable (scan_se),
      .gclk        (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      if (sp_hit[p]) begin
        est_wdata[p] <= sp_wdata;
      end else begin
        est_wdata[p] <= queue_head[p][31:0];
      end
    end
  end

  assign est0_en    = est_en[0];
  assign est0_we    = est_we[0];
  assign est0_addr  = est_addr[0];
  assign est0_wdata = est_wdata[0];
  assign est1_en    = est_en[1];
  assign est1_we    = est_we[1];
  assign est1_addr  = est_addr[1];
  assign est1_wdata = est_wdata[1];

  // Read data three cycles after the request: RAM flop, macro, wrapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_port_1 <= 1'b0;
      sp_port_2 <= 1'b0;
      sp_port_3 <= 1'b0;
      er_gnt_1  <= 1'b0;
      er_gnt_2  <= 1'b0;
      er_rvalid <= 1'b0;
    end else begin
      sp_port_1 <= sp_port;
      sp_port_2 <= sp_port_1;
      sp_port_3 <= sp_port_2;
      er_gnt_1  <= er_gnt && !clear;
      er_gnt_2  <= er_gnt_1 && !clear;
      er_rvalid <= er_gnt_2 && !clear;
    end
  end

  assign sp_rdata  = sp_port_3 ? est1_rdata : est0_rdata;
  assign er_rdata0 = est0_rdata;
  assign er_rdata1 = est1_rdata;

  // ---------------------------------------------------------------
  // Completion and issue span
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_done <= 1'b0;
    end else begin
      est_done <= (wstate == W_DRAIN) && credits_full && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      span     <= '0;
    end else if (prep_last) begin
      counting <= 1'b0;
      span     <= '0;
    end else if (wstate == W_RUN) begin
      if (issue && window_last) begin
        counting <= 1'b0;
      end else if (issue) begin
        counting <= 1'b1;
      end
      if ((counting || issue) && (span != 16'hffff)) begin
        span <= span + 16'd1;
      end
    end
  end

  logic cycles_clk;

  rlm_clkgate u_gate_interp_cycles (
    .clk         (clk),
    .enable      (((wstate == W_DRAIN) && credits_full && !clear) || !rst_n),
    .test_enable (scan_se),
    .gclk        (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_cycles <= '0;
    end else begin
      interp_cycles <= span;
    end
  end

  // ---------------------------------------------------------------
  // Coefficient table access between windows
  // ---------------------------------------------------------------
  // A waiting access goes with the next window's start, whose setup
  // leaves the RAM free, so windows that queue cannot hold it off.
  assign table_accept = (tstate == T_IDLE) && ctbl_req && (wstate == W_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tstate   <= T_IDLE;
      ctbl_ack <= 1'b0;
    end else begin
      ctbl_ack <= (tstate == T_LATENCY);
      case (tstate)
        T_IDLE: begin
          if (table_accept) begin
            tstate <= T_ACCESS;
          end
        end
        T_ACCESS: begin
          tstate <= T_LATENCY;
        end
        T_LATENCY: begin
          tstate <= T_ACK;
        end
        T_ACK: begin
          tstate <= T_RELEASE;
        end
        default: begin
          if (!ctbl_req) begin
            tstate <= T_IDLE;
          end
        end
      endcase
    end
  end

  assign ctbl_rdata = coef_rdata;

endmodule
