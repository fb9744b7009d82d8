// ------------------------------------------------------------------
// rlm_combiner.sv
// Stream parser, NCO, rotator, accumulation, frequency loop
// ------------------------------------------------------------------

module rlm_combiner
  import rlm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        scan_se,
  input  logic        flush,
  output logic        clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  output logic        nbr_valid,
  input  logic        nbr_ready,
  output logic [31:0] nbr_data,
  output logic        hdr_valid,
  output logic [1:0]  hdr_s,
  output logic        hdr_half,
  /* verilator lint_off MULTIDRIVEN */
  // Each configuration word on its own clock gate
  output wcfg_t       wcfg,
  /* verilator lint_on MULTIDRIVEN */
  input  logic        nbr_busy,

  output logic        acc0_en,
  output logic        acc0_we,
  output logic [7:0]  acc0_addr,
  output logic [47:0] acc0_wdata,
  input  logic [47:0] acc0_rdata,
  output logic        acc1_en,
  output logic        acc1_we,
  output logic [7:0]  acc1_addr,
  output logic [47:0] acc1_wdata,
  input  logic [47:0] acc1_rdata,
  input  logic        iacc_en,
  input  logic [7:0]  iacc_addr,
  output logic [47:0] iacc_rdata,

  output logic        win_done,
  output logic        win_bank,
  output logic [7:0]  win_num,
  output wcfg_t       win_cfg,
  input  logic        interp_busy,

  output logic        sp_en,
  output logic        sp_port,
  output logic        sp_we,
  output logic [5:0]  sp_addr,
  output logic [31:0] sp_wdata,
  input  logic [31:0] sp_rdata,

  output logic        sf_done,
  output logic [3:0]  sf_subframe,
  output logic        sf_half,
  output logic [7:0]  sf_win_num,
  output logic        sf_use_cur,
  output logic        sf_prev_ok,
  output wcfg_t       sf_cfg,
  input  logic        map_done,
  input  logic        noise_rd_half,
  input  logic [3:0]  noise_rd_prb,
  output logic [26:0] noise_rd_data,

  output logic [23:0] freq,
  output logic [15:0] resync_count
);

  typedef enum logic [1:0] {
    UNSYNC,
    CONFIG,
    SYNC
  } state_t;

  localparam int QUEUE_DEPTH = 4;

  // Tag of an own element along the rotator and accumulator
  typedef struct packed {
    logic       port;
    logic [1:0] s;
    logic [4:0] pilot;
    logic [5:0] index;
    logic       first_rep;
    logic       window_end;
  } own_tag_t;

  // ---------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------
  state_t       state;
  logic         resync;
  logic         flush_previous;

  // Input word
  logic         word_valid;
  logic [31:0]  word;
  logic         word_done;
  logic [1:0]   word_kind;
  logic         word_header;
  logic         word_element;
  logic [3:0]   header_subframe;
  logic [1:0]   header_s;
  logic [7:0]   header_rep;
  logic         header_start;
  logic [3:0]   header_gen;

  // Symbol position
  logic [3:0]   current_subframe;
  logic [1:0]   current_s;
  logic [7:0]   current_rep;
  logic [2:0]   config_index;
  logic [7:0]   words_left;
  logic [6:0]   own_count;
  logic [7:0]   symbol_words;
  logic [3:0]   next_subframe;
  logic         last_rep;
  logic         fields_follow;
  logic         symbol_complete;
  logic         header_hold;

  // Parser actions
  logic         take_start;
  logic         take_header;
  logic         take_config;
  logic         take_own;
  logic         take_nbr;
  logic         drop_word;
  logic         out_of_sequence;
  logic [2:0]   own_history;

  // Window and subframe bookkeeping
  logic         bank;
  logic         handed_bank;
  logic [7:0]   win_count;
  logic         previous_exists;
  logic         previous_ok;
  logic         win_pending;
  logic         hand_over;
  logic         sf_pending;
  logic         sf_fire;
  logic         noise_done;
  logic [1:0]   outstanding;
  logic         nbr_idle;

  // Neighbor queue
  /* verilator lint_off MULTIDRIVEN */
  logic [QUEUE_DEPTH-1:0][31:0] queue_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [2:0]   queue_count;
  logic         queue_full;
  logic         queue_pop;

  // NCO
  logic [23:0]  theta;
  logic [23:0]  theta_next;
  logic [23:0]  theta_base;
  logic [23:0]  freq_step;
  logic         phase_ready;
  logic         step_hold;
  logic         loop_fire;
  logic [15:0]  phi;
  logic         gain_valid;
  logic [22:0]  gain_product;
  logic [23:0]  gain_delta;
  logic         lookup_valid;
  logic [10:0]  quarter_sin;
  logic [10:0]  quarter_cos;

  // Rotator: multiplier input registers, products, rotated element
  logic                rotator_valid;
  logic                rotator_second;
  logic                rotator_imag;
  own_tag_t            rotator_tag;
  logic signed [11:0]  rotator_cos_operand;
  logic signed [11:0]  rotator_sin_operand;
  logic signed [11:0]  rotator_sin;
  logic signed [11:0]  rotator_cos;
  own_tag_t            product_tag;
  logic signed [23:0]  product_cos;
  logic signed [23:0]  product_sin;
  logic signed [24:0]  product_sum;
  logic                e_valid;
  own_tag_t            e_tag;
  logic signed [13:0]  e_i;
  logic signed [13:0]  e_q;

  // Accumulator port
  logic                acc_en;
  logic                acc_we;
  logic [7:0]          acc_addr;
  logic [47:0]         acc_wdata;
  logic [47:0]         acc_rdata;
  logic [23:0]         acc_sum_i;
  logic [23:0]         acc_sum_q;

  // Detector
  logic                detector_valid;
  logic [5:0]          detector_index;
  logic                detector_first;
  logic                detector_prb_first;
  logic signed [13:0]  r_i;
  logic signed [13:0]  r_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][13:0]    multiplicand;
  logic [3:0][13:0]    multiplier;
  /* verilator lint_on MULTIDRIVEN */
  logic signed [27:0]  detector_product [4];
  logic                correlation_valid;
  logic                power_valid;
  logic                sum_valid;
  logic [5:0]          correlation_index;
  logic                correlation_first;
  logic                correlation_prb_first;
  logic [2:0]          power_index;
  logic [2:0]          sum_index;
  logic [26:0]         power_sum;
  logic signed [34:0]  correlation_i;
  logic signed [34:0]  correlation_q;
  logic signed [30:0]  prb_correlation_i;
  logic signed [30:0]  prb_correlation_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][26:0]    prb_power;
  /* verilator lint_on MULTIDRIVEN */
  logic                angle_request;
  logic                prb_request;
  logic [3:0]          prb_number;

  // CORDIC and noise
  logic                cordic_in_valid;
  logic signed [34:0]  cordic_in_i;
  logic signed [34:0]  cordic_in_q;
  logic [5:0]          cordic_in_tag;
  logic                cordic_valid;
  logic [15:0]         cordic_angle;
  logic signed [17:0]  cordic_x;
  logic [4:0]          cordic_shift;
  logic [5:0]          cordic_tag;
  logic                magnitude_valid;
  logic [15:0]         magnitude_base;
  logic [4:0]          magnitude_shift;
  logic [4:0]          magnitude_prb;
  logic signed [33:0]  magnitude_product;
  logic                twice_valid;
  logic [33:0]         twice_magnitude;
  logic [4:0]          twice_prb;
  logic [33:0]         prb_power_held;
  logic                noise_valid;
  logic [26:0]         noise_value;
  logic [4:0]          noise_prb;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][15:0][26:0] noise_table;
  /* verilator lint_on MULTIDRIVEN */
  logic [27:0]         noise_sum;

  // ---------------------------------------------------------------
  // Clear
  // ---------------------------------------------------------------
  assign clear = flush || resync;

  // Counted on the rising edge of flush, starting high so that the flush
  // that comes with the dsp reset itself leaves the count at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_previous <= 1'b1;
    end else begin
      flush_previous <= flush;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b0;
    end else begin
      resync <= out_of_sequence;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_count <= 16'd0;
    end else if (out_of_sequence || (flush && !flush_previous)) begin
      resync_count <= resync_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Input word
  // ---------------------------------------------------------------
  assign in_ready = (!word_valid || word_done) && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
    end else if (in_ready) begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      word <= in_data;
    end
  end

  assign word_kind       = word[7:6];
  assign word_header     = (word_kind == KIND_HEADER) && (word[5:0] == 6'd0);
  assign word_element    = (word_kind != KIND_HEADER);
  assign header_subframe = word[31:28];
  assign header_s        = word[27:26];
  assign header_rep      = word[25:18];
  assign header_start    = word[17];
  assign header_gen      = word[16:13];

  // ---------------------------------------------------------------
  // Header sequence
  // ---------------------------------------------------------------
  assign next_subframe   = (current_subframe == 4'd9) ? 4'd0 : current_subframe + 4'd1;
  assign last_rep        = (current_rep == wcfg.reps);
  assign symbol_complete = (words_left == 8'd0) && own_count[6];

  always_comb begin
    if (current_s == 2'd3) begin
      fields_follow = (header_s == 2'd0)
                   && (header_subframe == next_subframe)
                   && (header_rep == (last_rep ? 8'd0 : current_rep + 8'd1))
                   && (header_start == last_rep);
    end else begin
      fields_follow = (header_s == current_s + 2'd1)
                   && (header_subframe == current_subframe)
                   && (header_rep == current_rep)
                   && !header_start;
    end
  end

  // A header in sequence waits for the next symbol's sine and cosine,
  // for the interference estimator, and for the subframe and window
  // hand-overs.
  assign header_hold = !phase_ready
                    || !nbr_idle
                    || sf_pending
                    || ((header_s == 2'd0) && (outstanding == 2'd2))
                    || (header_start && win_pending);

  // ---------------------------------------------------------------
  // Parser actions
  // ---------------------------------------------------------------
  assign symbol_words = wcfg.n1_en && wcfg.n2_en ? 8'd192
                      : wcfg.n1_en || wcfg.n2_en ? 8'd128
                      : 8'd64;

  always_comb begin
    take_start      = 1'b0;
    take_header     = 1'b0;
    take_config     = 1'b0;
    take_own        = 1'b0;
    take_nbr        = 1'b0;
    drop_word       = 1'b0;
    out_of_sequence = 1'b0;

    if (word_valid && !clear) begin
      case (state)
        UNSYNC: begin
          if (word_header && header_start) begin
            take_start = 1'b1;
          end else begin
            drop_word = 1'b1;
          end
        end
        CONFIG: begin
          take_config = 1'b1;
        end
        default: begin
          if (word_header) begin
            if (!fields_follow || !symbol_complete) begin
              out_of_sequence = 1'b1;
            end else if (!header_hold) begin
              take_start  = header_start;
              take_header = !header_start;
            end
          end else if (!word_element || (words_left == 8'd0)) begin
            drop_word = 1'b1;
          end else if (word_kind == KIND_OWN) begin
            if (own_count[6]) begin
              drop_word = 1'b1;
            end else if (!own_history[0] && !own_history[2]) begin
              take_own = 1'b1;
            end
          end else if (!queue_full) begin
            take_nbr = 1'b1;
          end
        end
      endcase
    end
  end

  assign word_done = take_start || take_header || take_config || take_own || take_nbr || drop_word;

  // An own element reads the bank two cycles after it is taken and writes
  // it five cycles after, so two own elements are never taken one or
  // three cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_history <= 3'd0;
    end else if (clear) begin
      own_history <= 3'd0;
    end else begin
      own_history <= {own_history[1:0], take_own};
    end
  end

  // ---------------------------------------------------------------
  // Parser state
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= UNSYNC;
      config_index     <= 3'd0;
      current_subframe <= 4'd0;
      current_s        <= 2'd0;
      current_rep      <= 8'd0;
      words_left       <= 8'd0;
      own_count        <= 7'd0;
      hdr_valid        <= 1'b0;
      hdr_s            <= 2'd0;
      hdr_half         <= 1'b0;
    end else if (clear) begin
      state      <= UNSYNC;
      words_left <= 8'd0;
      own_count  <= 7'd0;
      hdr_valid  <= 1'b0;
    end else begin
      hdr_valid <= 1'b0;

      if (take_start || take_header) begin
        current_subframe <= header_subframe;
        current_s        <= header_s;
        current_rep      <= header_rep;
        own_count        <= 7'd0;
        hdr_s            <= header_s;
        hdr_half         <= header_subframe[0];
      end

      if (take_start) begin
        state        <= CONFIG;
        config_index <= 3'd1;
      end

      if (take_header) begin
        words_left <= symbol_words;
        hdr_valid  <= 1'b1;
      end

      if (take_config) begin
        config_index <= config_index + 3'd1;
        if (config_index == 3'(CFG_WORDS)) begin
          state      <= SYNC;
          words_left <= symbol_words;
          hdr_valid  <= 1'b1;
        end
      end

      if (take_own || take_nbr || (drop_word && word_element && (words_left != 8'd0))) begin
        words_left <= words_left - 8'd1;
      end

      if (take_own) begin
        own_count <= own_count + 7'd1;
      end
    end
  end

  // Window configuration from the configuration words, one gate a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wcfg.gen <= '0;
    end else if (!clear && take_start) begin
      wcfg.gen <= header_gen;
    end
  end

  logic [6:1] config_load;
  logic [6:1] config_clk;

  always_comb begin
    config_load = '0;
    if (take_config && !clear) begin
      case (config_index)
        3'd1:    config_load[1] = 1'b1;
        3'd2:    config_load[2] = 1'b1;
        3'd3:    config_load[3] = 1'b1;
        3'd4:    config_load[4] = 1'b1;
        3'd5:    config_load[5] = 1'b1;
        default: config_load[6] = 1'b1;
      endcase
    end
  end

  // The gates also open while rst_n is low, so that the words take their
  // reset value in simulation even when the reset has no falling edge.
  for (genvar k = 1; k <= 6; k++) begin : gen_config
    rlm_clkgate u_gate_config (
      .clk         (clk),
      .enable      (config_load[k] || !rst_n),
      .test_enable (scan_se),
      .gclk        (config_clk[k])
    );
  end

  always_ff @(posedge config_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      wcfg.own_pci <= '0;
      wcfg.n1_pci  <= '0;
      wcfg.n1_en   <= '0;
      wcfg.n2_en   <= '0;
    end else begin
      wcfg.own_pci <= word[16:8];
      wcfg.n1_pci  <= word[25:17];
      wcfg.n1_en   <= word[26];
      wcfg.n2_en   <= word[27];
    end
  end

  always_ff @(posedge config_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      wcfg.n2_pci    <= '0;
      wcfg.reps      <= '0;
      wcfg.loop_gain <= '0;
    end else begin
      wcfg.n2_pci    <= word[16:8];
      wcfg.reps      <= word[24:17];
      wcfg.loop_gain <= word[31:25];
    end
  end

  always_ff @(posedge config_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      wcfg.eesm_scale <= '0;
    end else begin
      wcfg.eesm_scale <= word[23:8];
    end
  end

  always_ff @(posedge config_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      wcfg.eesm_beta <= '0;
    end else begin
      wcfg.eesm_beta <= word[23:8];
    end
  end

  always_ff @(posedge config_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      wcfg.qin <= '0;
    end else begin
      wcfg.qin <= word[23:8];
    end
  end

  always_ff @(posedge config_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      wcfg.qout <= '0;
    end else begin
      wcfg.qout <= word[23:8];
    end
  end

  // ---------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------
  // After a clear both bank pointers are 1, so the first window after a
  // flush goes to bank 0 and counts as window 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank            <= 1'b1;
      win_count       <= 8'hFF;
      previous_exists <= 1'b0;
      previous_ok     <= 1'b0;
      win_pending     <= 1'b0;
      win_done        <= 1'b0;
      win_bank        <= 1'b0;
      win_num         <= 8'd0;
    end else if (clear) begin
      bank            <= 1'b1;
      win_count       <= 8'hFF;
      previous_exists <= 1'b0;
      previous_ok     <= 1'b0;
      win_pending     <= 1'b0;
      win_done        <= 1'b0;
    end else begin
      win_done <= 1'b0;

      if (take_start) begin
        bank            <= !bank;
        win_count       <= win_count + 8'd1;
        previous_exists <= 1'b1;
        previous_ok     <= previous_exists && (wcfg.gen == header_gen);
      end

      if (e_valid && e_tag.window_end) begin
        win_pending <= 1'b1;
      end else if (hand_over) begin
        win_pending <= 1'b0;
        win_done    <= 1'b1;
        win_bank    <= bank;
        win_num     <= win_count;
      end
    end
  end

  assign hand_over = win_pending && !interp_busy;

  logic win_cfg_clk;

  rlm_clkgate u_gate_win_cfg (
    .clk         (clk),
    .enable      (hand_over),
    .test_enable (scan_se),
    .gclk        (win_cfg_clk)
  );

  always_ff @(posedge win_cfg_clk) begin
    win_cfg <= wcfg;
  end

  // The interpolator owns the bank last handed over, the combiner the
  // other one. The select drives the macro pins, so it is released with
  // the synchronous reset.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      handed_bank <= 1'b1;
    end else if (clear) begin
      handed_bank <= 1'b1;
    end else if (hand_over) begin
      handed_bank <= bank;
    end
  end

  assign acc0_en    = handed_bank ? acc_en : iacc_en;
  assign acc0_we    = handed_bank && acc_we;
  assign acc0_addr  = handed_bank ? acc_addr : iacc_addr;
  assign acc0_wdata = acc_wdata;
  assign acc1_en    = handed_bank ? iacc_en : acc_en;
  assign acc1_we    = !handed_bank && acc_we;
  assign acc1_addr  = handed_bank ? iacc_addr : acc_addr;
  assign acc1_wdata = acc_wdata;
  assign iacc_rdata = handed_bank ? acc1_rdata : acc0_rdata;
  assign acc_rdata  = handed_bank ? acc0_rdata : acc1_rdata;

  // ---------------------------------------------------------------
  // Subframes
  // ---------------------------------------------------------------
  assign nbr_idle = (queue_count == 3'd0) && !nbr_busy;
  assign sf_fire  = sf_pending && symbol_complete && noise_done && nbr_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_pending  <= 1'b0;
      sf_done     <= 1'b0;
      outstanding <= 2'd0;
      sf_subframe <= 4'd0;
      sf_half     <= 1'b0;
      sf_win_num  <= 8'd0;
      sf_use_cur  <= 1'b0;
      sf_prev_ok  <= 1'b0;
    end else if (clear) begin
      sf_pending  <= 1'b0;
      sf_done     <= 1'b0;
      outstanding <= 2'd0;
    end else begin
      sf_done <= 1'b0;

      if (take_header && (header_s == 2'd3)) begin
        sf_pending <= 1'b1;
      end else if (sf_fire) begin
        sf_pending  <= 1'b0;
        sf_done     <= 1'b1;
        sf_subframe <= current_subframe;
        sf_half     <= current_subframe[0];
        sf_win_num  <= win_count;
        sf_use_cur  <= last_rep;
        sf_prev_ok  <= previous_ok;
      end

      if (sf_fire && !map_done) begin
        outstanding <= outstanding + 2'd1;
      end else if (!sf_fire && map_done && (outstanding != 2'd0)) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  logic sf_cfg_clk;

  rlm_clkgate u_gate_sf_cfg (
    .clk         (clk),
    .enable      (sf_fire),
    .test_enable (scan_se),
    .gclk        (sf_cfg_clk)
  );

  always_ff @(posedge sf_cfg_clk) begin
    sf_cfg <= wcfg;
  end

  // ---------------------------------------------------------------
  // Neighbor queue
  // ---------------------------------------------------------------
  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign queue_pop  = nbr_valid && nbr_ready;
  assign nbr_valid  = (queue_count != 3'd0);
  assign nbr_data   = queue_data[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else if (clear) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (take_nbr) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (take_nbr && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (!take_nbr && queue_pop) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_queue
    logic entry_clk;

    rlm_clkgate u_gate_queue_data (
      .clk         (clk),
      .enable      (take_nbr && (queue_write == 2'(e))),
      .test_enable (scan_se),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_data[e] <= word;
    end
  end

  // ---------------------------------------------------------------
  // NCO
  // ---------------------------------------------------------------
  // theta_base is theta advanced to the next reference symbol with the
  // current frequency word, 4 symbols after symbols 0 and 7 and 3 after
  // symbols 4 and 11. A loop update adds the same multiple of its gain
  // product, so the next phase follows the new frequency word at once.
  always_ff @(posedge clk) begin
    freq_step  <= current_s[0] ? (freq << 1) + freq : (freq << 2);
    theta_base <= theta + freq_step;
  end

  // Symbols 0 and 4 step with a zero angle once their last own element
  // is in the rotator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_hold <= 1'b0;
    end else if (clear) begin
      step_hold <= 1'b0;
    end else begin
      step_hold <= take_own && (own_count[5:0] == 6'd63) && !current_s[1];
    end
  end

  assign loop_fire  = cordic_valid && cordic_tag[5];
  assign phi        = loop_fire ? cordic_angle : 16'd0;
  assign gain_delta = current_s[0] ? 24'({gain_product, 1'b0}) + 24'(signed'(gain_product))
                                   : 24'({gain_product, 2'b00});

  // Loop filter and phase of the next symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid   <= 1'b0;
      lookup_valid <= 1'b0;
    end else if (clear) begin
      gain_valid   <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      gain_valid   <= loop_fire || step_hold;
      lookup_valid <= gain_valid;
    end
  end

  always_ff @(posedge clk) begin
    gain_product <= 23'(signed'(phi) * signed'({1'b0, wcfg.loop_gain}));
  end

  logic loop_clk;

  rlm_clkgate u_gate_loop (
    .clk         (clk),
    .enable      (clear || gain_valid || !rst_n),
    .test_enable (scan_se),
    .gclk        (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq       <= 24'd0;
      theta_next <= 24'd0;
    end else if (clear) begin
      freq       <= 24'd0;
      theta_next <= 24'd0;
    end else begin
      freq       <= freq + 24'(signed'(gain_product));
      theta_next <= theta_base + gain_delta;
    end
  end

  // theta keeps its load enable on the root clock, because the
  // combiner_theta_d case of the RTL check alters that enable flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= 24'd0;
    end else if (clear) begin
      theta <= 24'd0;
    end else if (take_start || take_header) begin
      theta <= theta_next;
    end
  end

  // Sine and cosine into the rotator's multiplier input registers
  rlm_sincos u_sincos (
    .index       (theta_next[21:14]),
    .quarter_sin (quarter_sin),
    .quarter_cos (quarter_cos)
  );

  logic phase_clk;

  rlm_clkgate u_gate_phase (
    .clk         (clk),
    .enable      (clear || lookup_valid || !rst_n),
    .test_enable (scan_se),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotator_sin <= 12'sd0;
      rotator_cos <= 12'sd2047;
    end else if (clear) begin
      rotator_sin <= 12'sd0;
      rotator_cos <= 12'sd2047;
    end else begin
      case (theta_next[23:22])
        2'd0: begin
          rotator_sin <= 12'(quarter_sin);
          rotator_cos <= 12'(quarter_cos);
        end
        2'd1: begin
          rotator_sin <= 12'(quarter_cos);
          rotator_cos <= -12'(quarter_sin);
        end
        2'd2: begin
          rotator_sin <= -12'(quarter_sin);
          rotator_cos <= -12'(quarter_cos);
        end
        default: begin
          rotator_sin <= -12'(quarter_cos);
          rotator_cos <= 12'(quarter_sin);
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_ready <= 1'b1;
    end else if (clear || lookup_valid) begin
      phase_ready <= 1'b1;
    end else if (take_start || take_header) begin
      phase_ready <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Rotator
  // ---------------------------------------------------------------
  // Two multipliers form the real part's products in the first cycle and,
  // with their element operands swapped, the imaginary part's in the
  // second. e completes four cycles after the take, in the cycle in which
  // its single pilot returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotator_valid  <= 1'b0;
      rotator_second <= 1'b0;
      rotator_imag   <= 1'b0;
      e_valid        <= 1'b0;
    end else if (clear) begin
      rotator_valid  <= 1'b0;
      rotator_second <= 1'b0;
      rotator_imag   <= 1'b0;
      e_valid        <= 1'b0;
    end else begin
      rotator_valid  <= take_own;
      rotator_second <= rotator_valid;
      rotator_imag   <= rotator_second;
      e_valid        <= rotator_imag;
    end
  end

  logic operand_clk;
  logic tag_clk;
  logic product_tag_clk;

  rlm_clkgate u_gate_operand (
    .clk         (clk),
    .enable      (take_own || rotator_valid),
    .test_enable (scan_se),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (take_own) begin
      rotator_cos_operand <= word[31:20];
      rotator_sin_operand <= word[19:8];
    end else begin
      rotator_cos_operand <= rotator_sin_operand;
      rotator_sin_operand <= rotator_cos_operand;
    end
  end

  rlm_clkgate u_gate_rotator_tag (
    .clk         (clk),
    .enable      (take_own),
    .test_enable (scan_se),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    rotator_tag.port       <= word[5];
    rotator_tag.pilot      <= word[4:0];
    rotator_tag.s          <= current_s;
    rotator_tag.index      <= own_count[5:0];
    rotator_tag.first_rep  <= (current_rep == 8'd0);
    rotator_tag.window_end <= (own_count[5:0] == 6'd63) && (current_s == 2'd3) && last_rep;
  end

  always_ff @(posedge clk) begin
    product_cos <= rotator_cos_operand * rotator_cos;
    product_sin <= rotator_sin_operand * rotator_sin;
  end

  rlm_clkgate u_gate_product_tag (
    .clk         (clk),
    .enable      (rotator_valid),
    .test_enable (scan_se),
    .gclk        (product_tag_clk)
  );

  always_ff @(posedge product_tag_clk) begin
    product_tag <= rotator_tag;
  end

  assign product_sum = rotator_imag ? 25'(product_cos) - 25'(product_sin)
                                    : 25'(product_cos) + 25'(product_sin);

  always_ff @(posedge clk) begin
    if (rotator_second) begin
      e_i <= 14'(product_sum >>> 11);
    end
  end

  logic e_clk;

  rlm_clkgate u_gate_e (
    .clk         (clk),
    .enable      (rotator_imag),
    .test_enable (scan_se),
    .gclk        (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_q   <= 14'(product_sum >>> 11);
    e_tag <= product_tag;
  end

  // ---------------------------------------------------------------
  // Accumulator bank and single pilots
  // ---------------------------------------------------------------
  assign acc_sum_i = acc_rdata[47:24] + 24'(e_i);
  assign acc_sum_q = acc_rdata[23:0] + 24'(e_q);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      acc_en   <= 1'b0;
      acc_we   <= 1'b0;
      acc_addr <= 8'd0;
    end else if (clear) begin
      acc_en <= 1'b0;
      acc_we <= 1'b0;
    end else if (rotator_valid) begin
      acc_en   <= !rotator_tag.first_rep;
      acc_we   <= 1'b0;
      acc_addr <= {rotator_tag.port, rotator_tag.s, rotator_tag.pilot};
    end else if (e_valid) begin
      acc_en   <= 1'b1;
      acc_we   <= 1'b1;
      acc_addr <= {e_tag.port, e_tag.s, e_tag.pilot};
    end else begin
      acc_en <= 1'b0;
      acc_we <= 1'b0;
    end
  end

  logic acc_wdata_clk;

  rlm_clkgate u_gate_acc_wdata (
    .clk         (clk),
    .enable      ((e_valid && !rotator_valid && !clear) || !rst_sync_n),
    .test_enable (scan_se),
    .gclk        (acc_wdata_clk)
  );

  always_ff @(posedge acc_wdata_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      acc_wdata <= 48'd0;
    end else begin
      acc_wdata <= e_tag.first_rep ? {24'(e_i), 24'(e_q)} : {acc_sum_i, acc_sum_q};
    end
  end

  // Symbols 0 and 4 write their single pilots, symbols 7 and 11 read the
  // pilot of the symbol 0.5 ms earlier at the same address.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sp_en   <= 1'b0;
      sp_we   <= 1'b0;
      sp_port <= 1'b0;
      sp_addr <= 6'd0;
    end else if (clear) begin
      sp_en <= 1'b0;
      sp_we <= 1'b0;
    end else if (take_own && current_s[1]) begin
      sp_en   <= 1'b1;
      sp_we   <= 1'b0;
      sp_port <= word[5];
      sp_addr <= {current_s[0], word[4:0]};
    end else if (e_valid && !e_tag.s[1]) begin
      sp_en   <= 1'b1;
      sp_we   <= 1'b1;
      sp_port <= e_tag.port;
      sp_addr <= {e_tag.s[0], e_tag.pilot};
    end else begin
      sp_en <= 1'b0;
      sp_we <= 1'b0;
    end
  end

  logic sp_wdata_clk;

  rlm_clkgate u_gate_sp_wdata (
    .clk         (clk),
    .enable      ((e_valid && !e_tag.s[1] && !(take_own && current_s[1]) && !clear) || !rst_sync_n),
    .test_enable (scan_se),
    .gclk        (sp_wdata_clk)
  );

  always_ff @(posedge sp_wdata_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sp_wdata <= 32'd0;
    end else begin
      sp_wdata <= {16'(e_i), 16'(e_q)};
    end
  end

  // ---------------------------------------------------------------
  // Phase detector
  // ---------------------------------------------------------------
  // The single pilot returns through the estimate RAM arbiter three
  // cycles after its read, with the rotated element. Four multipliers
  // form c = e * conj(r) in the first cycle and, after their operands are
  // moved, the four squares of p in the second.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_valid    <= 1'b0;
      correlation_valid <= 1'b0;
      power_valid       <= 1'b0;
      sum_valid         <= 1'b0;
    end else if (clear) begin
      detector_valid    <= 1'b0;
      correlation_valid <= 1'b0;
      power_valid       <= 1'b0;
      sum_valid         <= 1'b0;
    end else begin
      detector_valid    <= e_valid && e_tag.s[1];
      correlation_valid <= detector_valid;
      power_valid       <= correlation_valid;
      sum_valid         <= power_valid;
    end
  end

  assign r_i = 14'(sp_rdata[31:16]);
  assign r_q = 14'(sp_rdata[15:0]);

  // Operands loaded once per element, and those moved for the squares
  logic detector_clk;
  logic moved_clk;

  rlm_clkgate u_gate_detector (
    .clk         (clk),
    .enable      (e_valid),
    .test_enable (scan_se),
    .gclk        (detector_clk)
  );

  always_ff @(posedge detector_clk) begin
    multiplicand[0]    <= e_i;
    multiplicand[1]    <= e_q;
    multiplier[2]      <= r_i;
    multiplier[3]      <= r_q;
    detector_index     <= e_tag.index;
    detector_first     <= (e_tag.index == 6'd0);
    detector_prb_first <= (e_tag.index[1:0] == 2'd0);
  end

  rlm_clkgate u_gate_moved (
    .clk         (clk),
    .enable      (e_valid || detector_valid),
    .test_enable (scan_se),
    .gclk        (moved_clk)
  );

  always_ff @(posedge moved_clk) begin
    if (e_valid) begin
      multiplier[0]   <= r_i;
      multiplier[1]   <= r_q;
      multiplicand[2] <= e_q;
      multiplicand[3] <= e_i;
    end else begin
      multiplier[0]   <= multiplicand[0];
      multiplier[1]   <= multiplicand[1];
      multiplicand[2] <= multiplier[2];
      multiplicand[3] <= multiplier[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      detector_product[m] <= signed'(multiplicand[m]) * signed'(multiplier[m]);
    end
    correlation_index     <= detector_index;
    correlation_first     <= detector_first;
    correlation_prb_first <= detector_prb_first;
    power_index       <= correlation_index[2:0];
  end

  // Correlation of the symbol and of each PRB (own elements 4j to 4j+3)
  logic correlation_clk;

  rlm_clkgate u_gate_correlation (
    .clk         (clk),
    .enable      (correlation_valid),
    .test_enable (scan_se),
    .gclk        (correlation_clk)
  );

  always_ff @(posedge correlation_clk) begin
    if (correlation_first) begin
      correlation_i <= 35'(detector_product[0]) + 35'(detector_product[1]);
      correlation_q <= 35'(detector_product[2]) - 35'(detector_product[3]);
    end else begin
      correlation_i <= correlation_i + 35'(detector_product[0]) + 35'(detector_product[1]);
      correlation_q <= correlation_q + 35'(detector_product[2]) - 35'(detector_product[3]);
    end
    if (correlation_prb_first) begin
      prb_correlation_i <= 31'(detector_product[0]) + 31'(detector_product[1]);
      prb_correlation_q <= 31'(detector_product[2]) - 31'(detector_product[3]);
    end else begin
      prb_correlation_i <= prb_correlation_i
                         + 31'(detector_product[0]) + 31'(detector_product[1]);
      prb_correlation_q <= prb_correlation_q
                         + 31'(detector_product[2]) - 31'(detector_product[3]);
    end
  end

  // PRB powers alternate between two registers, so PRB j's sum stays
  // until its magnitude returns from the CORDIC. p is below 2^24 because
  // a rotated 12-bit element has a power below 2^23, so 27 bits hold P.
  logic power_clk;

  rlm_clkgate u_gate_power (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_se),
    .gclk        (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power_sum <= 27'(detector_product[0]) + 27'(detector_product[1])
               + 27'(detector_product[2]) + 27'(detector_product[3]);
    sum_index <= power_index;
  end

  for (genvar b = 0; b < 2; b++) begin : gen_prb_power
    logic prb_power_clk;

    rlm_clkgate u_gate_prb_power (
      .clk         (clk),
      .enable      (sum_valid && (sum_index[2] == 1'(b))),
      .test_enable (scan_se),
      .gclk        (prb_power_clk)
    );

    always_ff @(posedge prb_power_clk) begin
      if (sum_index[1:0] == 2'd0) begin
        prb_power[b] <= power_sum;
      end else begin
        prb_power[b] <= prb_power[b] + power_sum;
      end
    end
  end

  // The symbol angle goes first when the last PRB completes with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_request <= 1'b0;
      prb_request   <= 1'b0;
      prb_number    <= 4'd0;
    end else if (clear) begin
      angle_request <= 1'b0;
      prb_request   <= 1'b0;
    end else begin
      angle_request <= correlation_valid && (correlation_index == 6'd63);
      if (correlation_valid && (correlation_index[1:0] == 2'd3)) begin
        prb_request <= 1'b1;
        prb_number  <= correlation_index[5:2];
      end else if (!angle_request) begin
        prb_request <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // CORDIC
  // ---------------------------------------------------------------
  // Tag: [5] symbol angle, [4:1] PRB, [0] symbol 11
  assign cordic_in_valid = angle_request || prb_request;
  assign cordic_in_i     = angle_request ? correlation_i : 35'(prb_correlation_i);
  assign cordic_in_q     = angle_request ? correlation_q : 35'(prb_correlation_q);
  assign cordic_in_tag   = {angle_request, prb_number, current_s[0]};

  rlm_cordic #(
    .IN_BITS  (35),
    .TAG_BITS (6)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (cordic_in_valid),
    .in_i      (cordic_in_i),
    .in_q      (cordic_in_q),
    .in_tag    (cordic_in_tag),
    .out_valid (cordic_valid),
    .out_angle (cordic_angle),
    .out_x     (cordic_x),
    .out_shift (cordic_shift),
    .out_tag   (cordic_tag)
  );

  // ---------------------------------------------------------------
  // Noise per PRB
  // ---------------------------------------------------------------
  assign magnitude_product = 34'(cordic_x) * 34'sd19898;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      twice_valid     <= 1'b0;
      noise_valid     <= 1'b0;
      noise_done      <= 1'b0;
    end else if (clear) begin
      magnitude_valid <= 1'b0;
      twice_valid     <= 1'b0;
      noise_valid     <= 1'b0;
      noise_done      <= 1'b0;
    end else begin
      magnitude_valid <= cordic_valid && !cordic_tag[5];
      twice_valid     <= magnitude_valid;
      noise_valid     <= twice_valid;
      if (take_header && (header_s == 2'd3)) begin
        noise_done <= 1'b0;
      end else if (noise_valid && (noise_prb == 5'b11111)) begin
        noise_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    magnitude_base  <= 16'(magnitude_product >>> 15);
    magnitude_shift <= cordic_shift;
    magnitude_prb   <= cordic_tag[4:0];
  end

  // n = max(0, P - 2 * magnitude)
  always_ff @(posedge clk) begin
    twice_magnitude <= 34'(magnitude_base) << (magnitude_shift + 5'd1);
    twice_prb       <= magnitude_prb;
  end

  assign prb_power_held = 34'(prb_power[twice_prb[1]]);

  always_ff @(posedge clk) begin
    noise_value <= (prb_power_held > twice_magnitude) ? 27'(prb_power_held - twice_magnitude)
                                                      : 27'd0;
    noise_prb   <= twice_prb;
  end

  // The registers of a parity shift by one PRB per write. After the 16
  // PRBs of symbol 7 the head holds PRB 0's n, which symbol 11 completes
  // in the same order, so no write decoder or second read port is needed.
  // The mapper reads the other parity meanwhile.
  assign noise_sum = 28'(noise_table[hdr_half][0]) + 28'(noise_value);

  for (genvar h = 0; h < 2; h++) begin : gen_noise
    logic noise_clk;

    rlm_clkgate u_gate_noise_table (
      .clk         (clk),
      .enable      (noise_valid && (hdr_half == 1'(h))),
      .test_enable (scan_se),
      .gclk        (noise_clk)
    );

    always_ff @(posedge noise_clk) begin
      for (int j = 0; j < 15; j++) begin
        noise_table[h][j] <= noise_table[h][j+1];
      end
      noise_table[h][15] <= noise_prb[0] ? 27'(noise_sum >> 4) : noise_value;
    end
  end

  assign noise_rd_data = noise_table[noise_rd_half][noise_rd_prb];

endmodule
