// ------------------------------------------------------------------
// rlm_mapper.sv
// SINR, EESM, BLER lookup and record output
// ------------------------------------------------------------------

module rlm_mapper
  import rlm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        scan_se,
  input  logic        clear,

  input  logic        sf_done,
  input  logic [3:0]  sf_subframe,
  input  logic        sf_half,
  input  logic [7:0]  sf_win_num,
  input  logic        sf_use_cur,
  input  logic        sf_prev_ok,
  input  wcfg_t       sf_cfg,
  output logic        map_done,

  input  logic        est_done,
  input  logic [7:0]  est_num,

  output logic        er_req,
  output logic        er_half,
  output logic [7:0]  er_addr,
  input  logic        er_gnt,
  input  logic        er_rvalid,
  input  logic [31:0] er_rdata0,
  input  logic [31:0] er_rdata1,

  output logic        avg_rd_half,
  output logic [2:0]  avg_rd_group,
  input  logic [23:0] avg_rd_data0,
  input  logic [23:0] avg_rd_data1,

  output logic        noise_rd_half,
  output logic [3:0]  noise_rd_prb,
  input  logic [26:0] noise_rd_data,

  output logic        bler_en,
  output logic        bler_we,
  output logic [7:0]  bler_addr,
  output logic [15:0] bler_wdata,
  input  logic [15:0] bler_rdata,

  input  logic        btbl_req,
  input  logic        btbl_we,
  input  logic [7:0]  btbl_addr,
  input  logic [15:0] btbl_wdata,
  output logic        btbl_ack,
  output logic [15:0] btbl_rdata,

  output logic        ind_valid,
  input  logic        ind_ready,
  output logic [63:0] ind_data,

  output logic [15:0] record_count
);

  typedef struct packed {
    logic [3:0]  subframe;
    logic        half;
    logic        valid;
    logic [7:0]  window;
    logic [1:0]  own_residue;
    logic [1:0]  residue1;
    logic        enable1;
    logic [1:0]  residue2;
    logic        enable2;
    logic [15:0] scale;
    logic [15:0] beta;
    logic [15:0] qin;
    logic [15:0] qout;
    logic [3:0]  gen;
  } subframe_t;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TAIL
  } state_t;

  function automatic logic [1:0] mod3(input logic [8:0] value);
    logic [3:0] sum;
    logic [2:0] fold;
    sum  = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
    fold = 3'(sum[1:0]) + 3'(sum[3:2]);
    case (fold)
      3'd1, 3'd4: return 2'd1;
      3'd2, 3'd5: return 2'd2;
      default:    return 2'd0;
    endcase
  endfunction

  // L8(x) = 256 e + f: e the position of the leading one, f the eight
  // bits after it; L(x) = L8(x) >> 4. Normalizing in halving steps keeps
  // the depth logarithmic.
  function automatic logic [13:0] log2_fixed(input logic [32:0] x);
    logic [31:0] n;
    logic [4:0]  e;
    if (x[32]) begin
      return {6'd32, x[31:24]};
    end
    n = x[31:0];
    e = 5'd31;
    if (n[31:16] == 16'd0) begin
      n = n << 16;
      e = e - 5'd16;
    end
    if (n[31:24] == 8'd0) begin
      n = n << 8;
      e = e - 5'd8;
    end
    if (n[31:28] == 4'd0) begin
      n = n << 4;
      e = e - 5'd4;
    end
    if (n[31:30] == 2'd0) begin
      n = n << 2;
      e = e - 5'd2;
    end
    if (!n[31]) begin
      n = n << 1;
      e = e - 5'd1;
    end
    return {1'b0, e, n[30:23]};
  endfunction

  // round(32768 * 2^(f/16))
  function automatic logic [15:0] pow2(input logic [3:0] f);
    case (f)
      4'd0:    return 16'd32768;
      4'd1:    return 16'd34219;
      4'd2:    return 16'd35734;
      4'd3:    return 16'd37316;
      4'd4:    return 16'd38968;
      4'd5:    return 16'd40693;
      4'd6:    return 16'd42495;
      4'd7:    return 16'd44376;
      4'd8:    return 16'd46341;
      4'd9:    return 16'd48393;
      4'd10:   return 16'd50535;
      4'd11:   return 16'd52773;
      4'd12:   return 16'd55109;
      4'd13:   return 16'd57549;
      4'd14:   return 16'd60097;
      default: return 16'd62757;
    endcase
  endfunction

  // round(65536 * 2^(-f/16))
  function automatic logic [16:0] npow2(input logic [3:0] f);
    case (f)
      4'd0:    return 17'd65536;
      4'd1:    return 17'd62757;
      4'd2:    return 17'd60097;
      4'd3:    return 17'd57549;
      4'd4:    return 17'd55109;
      4'd5:    return 17'd52773;
      4'd6:    return 17'd50535;
      4'd7:    return 17'd48393;
      4'd8:    return 17'd46341;
      4'd9:    return 17'd44376;
      4'd10:   return 17'd42495;
      4'd11:   return 17'd40693;
      4'd12:   return 17'd38968;
      4'd13:   return 17'd37316;
      4'd14:   return 17'd35734;
      default: return 17'd34219;
    endcase
  endfunction

  state_t state;

  // ---------------------------------------------------------------
  // Subframe queue
  // ---------------------------------------------------------------
  // The combiner holds off with two subframes outstanding, so two
  // entries are enough. The head is popped when its record is made.
  subframe_t       incoming;
  /* verilator lint_off MULTIDRIVEN */
  subframe_t [1:0] pending;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]      pending_count;
  logic            record_push;
  subframe_t       sf;
  logic            sf_present;

  assign incoming.subframe    = sf_subframe;
  assign incoming.half        = sf_half;
  assign incoming.valid       = sf_use_cur || sf_prev_ok;
  assign incoming.window      = sf_use_cur ? sf_win_num : sf_win_num - 8'd1;
  assign incoming.own_residue = mod3(sf_cfg.own_pci);
  assign incoming.residue1    = mod3(sf_cfg.n1_pci);
  assign incoming.enable1     = sf_cfg.n1_en;
  assign incoming.residue2    = mod3(sf_cfg.n2_pci);
  assign incoming.enable2     = sf_cfg.n2_en;
  assign incoming.scale       = sf_cfg.eesm_scale;
  assign incoming.beta        = sf_cfg.eesm_beta;
  assign incoming.qin         = sf_cfg.qin;
  assign incoming.qout        = sf_cfg.qout;
  assign incoming.gen         = sf_cfg.gen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
    end else if (clear) begin
      pending_count <= 2'd0;
    end else if (sf_done && !record_push && pending_count != 2'd2) begin
      pending_count <= pending_count + 2'd1;
    end else if (record_push && !sf_done) begin
      pending_count <= pending_count - 2'd1;
    end
  end

  logic       pending_load;
  logic [1:0] pending_index;
  logic       head_clk;
  logic       second_clk;

  assign pending_load  = sf_done && (pending_count != 2'd2 || record_push);
  assign pending_index = pending_count - 2'(record_push);

  rlm_clkgate u_gate_pending_head (
    .clk         (clk),
    .enable      (record_push || (pending_load && pending_index == 2'd0)),
    .test_enable (scan_se),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pending_load && pending_index == 2'd0) begin
      pending[0] <= incoming;
    end else begin
      pending[0] <= pending[1];
    end
  end

  rlm_clkgate u_gate_pending_second (
    .clk         (clk),
    .enable      (pending_load && pending_index == 2'd1),
    .test_enable (scan_se),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    pending[1] <= incoming;
  end

  assign sf         = pending[0];
  assign sf_present = (pending_count != 2'd0);

  // ---------------------------------------------------------------
  // Estimated windows
  // ---------------------------------------------------------------
  logic       estimated;
  logic [7:0] estimated_window;
  logic       estimate_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimated        <= 1'b0;
      estimated_window <= 8'd0;
    end else if (clear) begin
      estimated        <= 1'b0;
      estimated_window <= 8'd0;
    end else if (est_done) begin
      estimated        <= 1'b1;
      estimated_window <= est_num;
    end
  end

  // Window e is ready once the last estimated window is e or later
  assign estimate_ready = estimated && (signed'(estimated_window - sf.window) >= 8'sd0);

  // ---------------------------------------------------------------
  // Subcarrier order
  // ---------------------------------------------------------------
  // Own data subcarriers k = 3q + r take the two residues r other than
  // a, low one first
  logic [1:0] residue_low;
  logic [1:0] residue_high;

  always_comb begin
    case (sf.own_residue)
      2'd0:    {residue_low, residue_high} = {2'd1, 2'd2};
      2'd1:    {residue_low, residue_high} = {2'd0, 2'd2};
      default: {residue_low, residue_high} = {2'd0, 2'd1};
    endcase
  end

  // ---------------------------------------------------------------
  // Estimate reads
  // ---------------------------------------------------------------
  logic [7:0] estimate_issued;
  logic [1:0] estimate_residue;
  logic [1:0] estimate_space;
  logic       estimate_take;
  logic       estimate_pop;

  assign er_req        = (state == RUN) && !estimate_issued[7] && (estimate_space != 2'd0);
  assign er_half       = sf.window[0];
  assign estimate_take = er_req && er_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_issued  <= 8'd0;
      estimate_residue <= 2'd0;
      er_addr          <= 8'd0;
      estimate_space   <= 2'd0;
    end else if (state != RUN) begin
      estimate_issued  <= 8'd0;
      estimate_residue <= residue_low;
      er_addr          <= {6'd0, residue_low};
      estimate_space   <= 2'd2;
    end else begin
      estimate_space <= estimate_space + 2'(estimate_pop) - 2'(estimate_take);
      if (estimate_take) begin
        estimate_issued <= estimate_issued + 8'd1;
        if (estimate_residue == residue_low) begin
          estimate_residue <= residue_high;
          er_addr          <= er_addr + 8'(residue_high - residue_low);
        end else begin
          estimate_residue <= residue_low;
          er_addr          <= er_addr + 8'd3 - 8'(residue_high - residue_low);
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Estimate queue
  // ---------------------------------------------------------------
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][63:0] estimate_queue;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]       estimate_fill;
  logic [63:0]      estimate_head;
  logic             estimate_push;

  assign estimate_push = (state == RUN) && er_rvalid;
  assign estimate_head = estimate_queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_fill <= 2'd0;
    end else if (state != RUN) begin
      estimate_fill <= 2'd0;
    end else begin
      estimate_fill <= estimate_fill + 2'(estimate_push) - 2'(estimate_pop);
    end
  end

  logic [1:0] estimate_index;
  logic       estimate_head_clk;
  logic       estimate_second_clk;

  assign estimate_index = estimate_fill - 2'(estimate_pop);

  rlm_clkgate u_gate_estimate_head (
    .clk         (clk),
    .enable      (estimate_pop || (estimate_push && estimate_index == 2'd0)),
    .test_enable (scan_se),
    .gclk        (estimate_head_clk)
  );

  always_ff @(posedge estimate_head_clk) begin
    if (estimate_push && estimate_index == 2'd0) begin
      estimate_queue[0] <= {er_rdata0, er_rdata1};
    end else begin
      estimate_queue[0] <= estimate_queue[1];
    end
  end

  rlm_clkgate u_gate_estimate_second (
    .clk         (clk),
    .enable      (estimate_push && estimate_index == 2'd1),
    .test_enable (scan_se),
    .gclk        (estimate_second_clk)
  );

  always_ff @(posedge estimate_second_clk) begin
    estimate_queue[1] <= {er_rdata0, er_rdata1};
  end

  // ---------------------------------------------------------------
  // Subcarrier schedule
  // ---------------------------------------------------------------
  // One multiplier does the four squares of a subcarrier and the EESM
  // product of an earlier one, so a subcarrier takes five cycles, the
  // phases of a period:
  //   A  squares and denominator of subcarrier n
  //   B  L(S), L(D), l and POW2(f) of subcarrier n - 1
  //   C  u, w and the sum W of subcarrier n - 2
  // A product is ready two cycles after its factors.
  logic [2:0] phase;
  logic [7:0] entered;
  logic [5:0] entry_q;
  logic       entry_high;
  logic [1:0] entry_residue;
  logic       entry_need1;
  logic       entry_need2;
  logic       entry_left;
  logic       operands_next;
  logic       waiting;
  logic       advance;
  logic       stage_a;
  logic       stage_b;
  logic       stage_c;
  logic       run_end;

  assign entry_left     = !entered[7];
  assign entry_residue  = entry_high ? residue_high : residue_low;
  assign entry_need1    = sf.enable1 && (sf.residue1 == entry_residue);
  assign entry_need2    = sf.enable2 && (sf.residue2 == entry_residue);
  assign operands_next  = (estimate_fill != 2'd0) || estimate_push;
  assign advance        = (state == RUN) && !waiting;
  assign estimate_pop   = advance && (phase == 3'd3) && stage_a;
  assign run_end        = advance && (phase == 3'd4) && stage_c && !stage_b;

  // A period starts only when its estimate words are in. The decision
  // is registered, because advance enables most of the datapath:
  // nothing is popped in phase 4 or while waiting, so the queue only
  // fills meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (state != RUN) begin
      waiting <= 1'b1;
    end else if (phase == 3'd4 || waiting) begin
      waiting <= entry_left && !operands_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 3'd0;
      entered    <= 8'd0;
      entry_q    <= 6'd0;
      entry_high <= 1'b0;
      stage_a    <= 1'b0;
      stage_b    <= 1'b0;
      stage_c    <= 1'b0;
    end else if (state != RUN) begin
      phase      <= 3'd0;
      entered    <= 8'd0;
      entry_q    <= 6'd0;
      entry_high <= 1'b0;
      stage_a    <= 1'b0;
      stage_b    <= 1'b0;
      stage_c    <= 1'b0;
    end else if (advance) begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      if (phase == 3'd0) begin
        stage_a <= entry_left;
        stage_b <= stage_a;
        stage_c <= stage_b;
        if (entry_left) begin
          entered <= entered + 8'd1;
        end
      end
      if (phase == 3'd3 && stage_a) begin
        entry_high <= !entry_high;
        if (entry_high) begin
          entry_q <= entry_q + 6'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------
  // Four 16 x 4 partial products in one stage and their sum in the next
  logic [15:0]        factor_a;
  logic [15:0]        factor_b;
  logic [3:0][19:0]   partial;
  logic [31:0]        product;
  logic signed [15:0] component;
  logic [15:0]        magnitude;
  logic [12:0]        margin;
  logic signed [8:0]  sinr;
  logic [3:0]         tail_step;
  logic               multiply;

  always_comb begin
    case (phase)
      3'd0:    component = estimate_head[63:48];
      3'd1:    component = estimate_head[47:32];
      3'd2:    component = estimate_head[31:16];
      default: component = estimate_head[15:0];
    endcase
  end

  // Squares are taken of |x|, which fits 16 bits unsigned for -32768 too
  assign magnitude = component[15] ? 16'(-component) : component;

  logic factor_clk;
  logic multiply_clk;

  rlm_clkgate u_gate_factor (
    .clk         (clk),
    .enable      ((state == TAIL && tail_step == 4'd1) || advance),
    .test_enable (scan_se),
    .gclk        (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (state == TAIL && tail_step == 4'd1) begin
      factor_a <= {3'd0, margin};
      factor_b <= sf.beta;
    end else if (phase == 3'd4) begin
      factor_a <= pow2(sinr[3:0]);
      factor_b <= sf.scale;
    end else begin
      factor_a <= magnitude;
      factor_b <= magnitude;
    end
  end

  assign multiply = advance || (state == TAIL && tail_step <= 4'd3);

  rlm_clkgate u_gate_multiply (
    .clk         (clk),
    .enable      (multiply),
    .test_enable (scan_se),
    .gclk        (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    for (int d = 0; d < 4; d++) begin
      partial[d] <= factor_a * factor_b[4*d +: 4];
    end
    product <= 32'(partial[0]) + (32'(partial[1]) << 4) + (32'(partial[2]) << 8)
             + (32'(partial[3]) << 12);
  end

  // ---------------------------------------------------------------
  // Stage A: signal power and denominator
  // ---------------------------------------------------------------
  // The squares of a subcarrier leave the multiplier in phases 3, 4, 0
  // and 1 and are summed into power. The averages G of the subcarrier's
  // group and its PRB's noise are registered before they are added.
  logic [32:0] power;
  logic        power_restart;
  logic [32:0] power_base;
  logic [23:0] wsum;
  logic [23:0] wsum_next;
  logic [22:0] average1;
  logic [22:0] average2;
  logic [23:0] interference;
  logic [26:0] noise;
  logic [28:0] denominator;


  // The first square of a subcarrier, in phase 3, and g in the tail
  // replace the sum. The flag is a flop because it gates all 33 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_restart <= 1'b0;
    end else begin
      power_restart <= (advance && phase == 3'd2) || (state == TAIL && tail_step == 4'd3);
    end
  end

  assign power_base = power_restart ? 33'd0 : power;

  logic power_clk;

  rlm_clkgate u_gate_power (
    .clk         (clk),
    .enable      ((advance && phase != 3'd2) || (state == TAIL && tail_step == 4'd4)),
    .test_enable (scan_se),
    .gclk        (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= power_base + 33'(product);
  end

  // Registers loaded in phases 1 and 2
  logic phase1_clk;
  logic phase2_clk;
  logic denominator_clk;

  rlm_clkgate u_gate_phase1 (
    .clk         (clk),
    .enable      (advance && phase == 3'd1),
    .test_enable (scan_se),
    .gclk        (phase1_clk)
  );

  rlm_clkgate u_gate_phase2 (
    .clk         (clk),
    .enable      (advance && phase == 3'd2),
    .test_enable (scan_se),
    .gclk        (phase2_clk)
  );

  // Negative averages count as zero
  always_ff @(posedge phase1_clk) begin
    average1 <= (entry_need1 && !avg_rd_data0[23]) ? avg_rd_data0[22:0] : 23'd0;
    average2 <= (entry_need2 && !avg_rd_data1[23]) ? avg_rd_data1[22:0] : 23'd0;
  end

  always_ff @(posedge phase2_clk) begin
    interference <= 24'(average1) + 24'(average2);
    noise        <= noise_rd_data;
  end

  rlm_clkgate u_gate_denominator (
    .clk         (clk),
    .enable      ((advance && phase == 3'd3) || run_end),
    .test_enable (scan_se),
    .gclk        (denominator_clk)
  );

  always_ff @(posedge denominator_clk) begin
    if (advance && phase == 3'd3) begin
      denominator <= {1'b0, 28'(noise) + 28'(interference)} << 1;
    end else begin
      denominator <= 29'(wsum_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_rd_prb <= 4'd0;
      avg_rd_group <= 3'd0;
    end else if (advance && phase == 3'd0 && entry_left) begin
      noise_rd_prb <= entry_q[5:2];
      avg_rd_group <= entry_q[5:3];
    end
  end

  assign noise_rd_half = sf.half;
  assign avg_rd_half   = sf.half;

  // ---------------------------------------------------------------
  // Stage B: SINR per subcarrier
  // ---------------------------------------------------------------
  logic [9:0]         log_a;
  logic [13:0]        log_b;
  logic [9:0]         log_power;
  logic [13:0]        log_noise;
  logic               power_empty;
  logic               power_zero;
  logic               noise_zero;
  logic signed [10:0] log_ratio;
  logic signed [4:0]  exponent;

  // The tail reuses both log units, with W in the denominator register
  // and g in the power register
  assign log_a       = 10'(log2_fixed(power) >> 4);
  assign log_b       = log2_fixed({4'd0, denominator});
  assign power_empty = (power == 33'd0);
  assign log_ratio   = 11'(log_power) - 11'(log_noise[13:4]);

  always_ff @(posedge clk) begin
    if ((advance && phase == 3'd2) || (state == TAIL && tail_step == 4'd0)) begin
      log_noise  <= log_b;
      noise_zero <= (denominator == 29'd0);
    end
    if ((advance && phase == 3'd2) || (state == TAIL && tail_step == 4'd5)) begin
      log_power  <= log_a;
      power_zero <= power_empty;
    end
    if (advance && phase == 3'd4) begin
      exponent <= sinr[8:4];
    end
  end

  // Registers loaded in phase 3
  logic phase3_clk;

  rlm_clkgate u_gate_phase3 (
    .clk         (clk),
    .enable      (advance && phase == 3'd3),
    .test_enable (scan_se),
    .gclk        (phase3_clk)
  );

  always_ff @(posedge phase3_clk) begin
    if (power_zero) begin
      sinr <= -9'sd256;
    end else if (noise_zero) begin
      sinr <= 9'sd255;
    end else if (log_ratio < -11'sd256) begin
      sinr <= -9'sd256;
    end else if (log_ratio > 11'sd255) begin
      sinr <= 9'sd255;
    end else begin
      sinr <= 9'(log_ratio);
    end
  end

  // ---------------------------------------------------------------
  // Stage C: EESM term and its sum
  // ---------------------------------------------------------------
  logic [5:0]  shift_right;
  logic [24:0] scaled;
  logic        term_overflow;
  logic [3:0]  term_index;
  logic [4:0]  term_shift;
  logic [16:0] term;

  // u = floor(v * 2^i) = (v * 2^16) >> (16 - i), with 16 - i from 1 to 32;
  // scaled holds u[47:23]
  assign shift_right = 6'd16 - 6'(exponent);
  assign scaled      = 25'(({product, 16'd0} >> shift_right) >> 23);

  always_ff @(posedge phase2_clk) begin
    term_overflow <= (scaled[24:9] != 16'd0);
    term_index    <= scaled[3:0];
    term_shift    <= scaled[8:4];
  end

  always_ff @(posedge phase3_clk) begin
    term <= term_overflow ? 17'd0 : npow2(term_index) >> term_shift;
  end

  assign wsum_next = wsum + 24'(term);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      wsum <= 24'd0;
    end else if (advance && phase == 3'd4 && stage_c) begin
      wsum <= wsum_next;
    end
  end

  // ---------------------------------------------------------------
  // Tail: effective SINR and BLER
  // ---------------------------------------------------------------
  // Steps: L8(W), mm and beta to the multiplier, g to the power
  // register, L(g), l_eff, table read, record.
  logic signed [10:0] log_excess;
  logic signed [8:0]  sinr_eff;
  logic signed [9:0]  index_raw;
  logic [7:0]         bler_index;
  logic               table_read;
  logic [63:0]        record;
  logic               record_valid;
  logic               in_sync;
  logic               out_of_sync;

  assign margin     = 13'(14'd5888 - log_noise);
  assign log_excess = 11'(log_power) - 11'sd256;
  assign index_raw  = 10'(sinr_eff) + 10'sd128;
  assign bler_index = index_raw[9] ? 8'd0 : (index_raw[8] ? 8'd255 : index_raw[7:0]);

  always_ff @(posedge clk) begin
    if (state == TAIL) begin
      case (tail_step)
        4'd6: begin
          if (noise_zero) begin
            sinr_eff <= 9'sd255;
          end else if (power_zero) begin
            sinr_eff <= -9'sd256;
          end else if (log_excess < -11'sd256) begin
            sinr_eff <= -9'sd256;
          end else if (log_excess > 11'sd255) begin
            sinr_eff <= 9'sd255;
          end else begin
            sinr_eff <= 9'(log_excess);
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign table_read = (state == TAIL) && (tail_step == 4'd7);

  // ---------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------
  logic [1:0] output_count;
  logic       start;

  assign start = (state == IDLE) && sf_present && (output_count != 2'd2) && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      tail_step <= 4'd0;
    end else if (clear) begin
      state     <= IDLE;
      tail_step <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          tail_step <= 4'd0;
          if (start && sf.valid && estimate_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (run_end) begin
            state <= TAIL;
          end
        end
        default: begin
          tail_step <= tail_step + 4'd1;
          if (tail_step == 4'd10) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------
  assign record_push  = (start && !sf.valid) || ((state == TAIL) && (tail_step == 4'd10));
  assign record_valid = sf.valid && (state == TAIL);
  assign in_sync      = record_valid && (bler_rdata <= sf.qin);
  assign out_of_sync  = record_valid && (bler_rdata >= sf.qout);

  always_comb begin
    record[63]    = record_valid;
    record[62]    = in_sync;
    record[61]    = out_of_sync;
    record[60]    = 1'b0;
    record[59:56] = sf.subframe;
    record[55:48] = record_valid ? sf.window : 8'd0;
    record[47:32] = record_valid ? bler_rdata : 16'd0;
    record[31:16] = record_valid ? 16'(sinr_eff) : 16'd0;
    record[15:12] = sf.gen;
    record[11:0]  = record_count[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_done <= 1'b0;
    end else begin
      map_done <= record_push;
    end
  end

  // The gate also opens while rst_n is low, so that the count takes its
  // reset value in simulation even when the reset has no falling edge.
  logic count_clk;

  rlm_clkgate u_gate_record_count (
    .clk         (clk),
    .enable      (record_push || !rst_n),
    .test_enable (scan_se),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 16'd0;
    end else begin
      record_count <= record_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Output register and one waiting record
  // ---------------------------------------------------------------
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][63:0] output_queue;
  /* verilator lint_on MULTIDRIVEN */
  logic             output_pop;

  assign output_pop = ind_valid && ind_ready;
  assign ind_valid  = (output_count != 2'd0);
  assign ind_data   = output_queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= 2'd0;
    end else begin
      output_count <= output_count + 2'(record_push) - 2'(output_pop);
    end
  end

  logic [1:0] output_index;
  logic       output_head_clk;
  logic       output_second_clk;

  assign output_index = output_count - 2'(output_pop);

  rlm_clkgate u_gate_output_head (
    .clk         (clk),
    .enable      (output_pop || (record_push && output_index == 2'd0)),
    .test_enable (scan_se),
    .gclk        (output_head_clk)
  );

  always_ff @(posedge output_head_clk) begin
    if (record_push && output_index == 2'd0) begin
      output_queue[0] <= record;
    end else begin
      output_queue[0] <= output_queue[1];
    end
  end

  rlm_clkgate u_gate_output_second (
    .clk         (clk),
    .enable      (record_push && output_index == 2'd1),
    .test_enable (scan_se),
    .gclk        (output_second_clk)
  );

  always_ff @(posedge output_second_clk) begin
    output_queue[1] <= record;
  end

  // ---------------------------------------------------------------
  // BLER table port
  // ---------------------------------------------------------------
  // A record's read goes first. A request still high after its
  // acknowledge is not served again.
  logic       table_access;
  logic       table_busy;
  logic [1:0] table_wait;
  logic       table_served;

  assign table_access = btbl_req && !table_served && !table_busy && !table_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy   <= 1'b0;
      table_wait   <= 2'd0;
      btbl_ack     <= 1'b0;
      table_served <= 1'b0;
    end else begin
      table_wait <= {table_wait[0], table_access};
      btbl_ack   <= table_wait[1];
      if (table_access) begin
        table_busy <= 1'b1;
      end else if (btbl_ack) begin
        table_busy <= 1'b0;
      end
      if (!btbl_req) begin
        table_served <= 1'b0;
      end else if (btbl_ack) begin
        table_served <= 1'b1;
      end
    end
  end

  assign btbl_rdata = bler_rdata;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bler_en   <= 1'b0;
      bler_we   <= 1'b0;
      bler_addr <= 8'd0;
    end else if (table_read) begin
      bler_en   <= 1'b1;
      bler_we   <= 1'b0;
      bler_addr <= bler_index;
    end else if (table_access) begin
      bler_en   <= 1'b1;
      bler_we   <= btbl_we;
      bler_addr <= btbl_addr;
    end else begin
      bler_en <= 1'b0;
      bler_we <= 1'b0;
    end
  end

  logic wdata_clk;

  rlm_clkgate u_gate_bler_wdata (
    .clk         (clk),
    .enable      ((table_access && !table_read) || !rst_sync_n),
    .test_enable (scan_se),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bler_wdata <= 16'd0;
    end else begin
      bler_wdata <= btbl_wdata;
    end
  end

endmodule
