// ------------------------------------------------------------------
// rlm_ingest.sv
// Element framing, reference selection and descrambling
// ------------------------------------------------------------------

module rlm_ingest
  import rlm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_se,
  input  logic        flush,

  input  logic        elem_valid,
  output logic        elem_ready,
  input  logic [31:0] elem_data,
  input  logic [7:0]  elem_symbol,
  input  logic [7:0]  elem_subcarrier,

  input  logic        cfg_req,
  input  cfg_t        cfg,
  output logic        cfg_ack,
  output logic        cfg_busy,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,

  output logic [15:0] short_count,
  output logic [15:0] stray_count,
  output logic [3:0]  gen
);

  localparam logic [7:0] SYMBOL_END = 8'd192;

  // Input buffer
  logic        ready;
  logic        take_element;
  logic [1:0]  held;
  logic [1:0]  held_next;
  logic [47:0] slot0;
  logic [47:0] slot1;
  logic [47:0] incoming;

  // Element at the head
  logic        head_valid;
  logic [3:0]  head_subframe;
  logic [3:0]  head_symbol;
  logic [7:0]  head_subcarrier;
  logic [31:0] head_data;
  logic        head_reference;
  logic [1:0]  head_s;

  // Current symbol
  logic        symbol_valid;
  logic [3:0]  symbol_subframe;
  logic [3:0]  symbol_number;
  logic [1:0]  symbol_s;
  logic        symbol_written;
  logic        symbol_short;
  logic [7:0]  next_sc;
  logic [1:0]  next_mod3;
  logic [4:0]  next_pilot;
  logic        stray_run;

  // Framing decision
  logic        out_of_range;
  logic        same_tag;
  logic        stray;
  logic        tail_open;
  logic        symbol_begin;
  logic        in_symbol;
  logic        tail_pad;
  logic        gap;
  logic        begin_written;
  logic [7:0]  position;
  logic [1:0]  position_mod3;
  logic [4:0]  position_pilot;
  logic        written;
  logic        short_before;
  logic        sequences_ok;
  logic        emit_allowed;
  logic        emit;
  logic        pop;
  logic        pad;

  // Window and configuration
  logic        cfg_req_seen;
  logic        take_point;
  logic        take;
  logic        window_start;
  logic        window_started;
  logic [7:0]  rep;
  logic [7:0]  rep_next;
  logic [3:0]  gen_next;
  cfg_t        cfg_next;
  logic [3:0]  window_gen;
  logic [8:0]  window_own_pci;
  logic [8:0]  window_n1_pci;
  logic        window_n1_en;
  logic [8:0]  window_n2_pci;
  logic        window_n2_en;
  logic [7:0]  window_reps;
  logic [7:0]  window_seq_offset;
  logic [31:0] header_word;

  // Sequence preparation
  logic        want_current;
  logic [3:0]  want_subframe;
  logic [1:0]  want_s;
  logic        want_use_next;
  logic        prep_live;
  logic [3:0]  prep_subframe;
  logic [1:0]  prep_s;
  logic        prep_use_next;
  logic        prep_start;
  logic        prepared;
  logic        current_ready;
  logic        begin_ready;

  // Event stage
  logic        event_valid;
  logic        event_first;
  logic        event_s_odd;
  logic [1:0]  event_mod3;
  logic        event_odd;
  logic [4:0]  event_pilot;
  logic [31:0] event_data;
  logic [2:0]  event_present;
  logic [2:0]  event_port;
  logic [5:0]  event_seq;
  logic        event_push;
  logic        space;

  function automatic logic [1:0] residue3(input logic [8:0] value);
    // 4 = 1 (mod 3), so the base-4 digits keep the residue
    logic [3:0] digits;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
    return 2'(digits % 4'd3);
  endfunction

  // ---------------------------------------------------------------
  // Configuration request
  // ---------------------------------------------------------------
  rlm_sync u_cfg_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_req),
    .q    (cfg_req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (take) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  // Seen low by the register file before it changes cfg for a new apply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= cfg_req_seen || cfg_ack;
    end
  end

  // ---------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------
  // Two slots let elem_ready come from a flop: it falls one cycle
  // after the head stops, while the second slot takes the element
  // already on its way.
  assign elem_ready   = ready && !flush;
  assign take_element = elem_valid && elem_ready;
  assign incoming     = {elem_symbol, elem_subcarrier, elem_data};
  assign held_next    = held + 2'(take_element) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      held  <= 2'd0;
    end else if (flush) begin
      ready <= 1'b0;
      held  <= 2'd0;
    end else begin
      ready <= (held_next < 2'd2);
      held  <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot0 <= (held == 2'd2) ? slot1 : incoming;
    end else if (take_element && held == 2'd0) begin
      slot0 <= incoming;
    end
  end

  logic slot1_clk;

  rlm_clkgate u_gate_slot1 (
    .clk         (clk),
    .enable      (take_element && (held - 2'(pop)) == 2'd1),
    .test_enable (scan_se),
    .gclk        (slot1_clk)
  );

  always_ff @(posedge slot1_clk) begin
    slot1 <= incoming;
  end

  assign head_valid      = (held != 2'd0) && !flush;
  assign head_subframe   = slot0[47:44];
  assign head_symbol     = slot0[43:40];
  assign head_subcarrier = slot0[39:32];
  assign head_data       = slot0[31:0];

  always_comb begin
    head_reference = 1'b1;
    case (head_symbol)
      4'd0:    head_s = 2'd0;
      4'd4:    head_s = 2'd1;
      4'd7:    head_s = 2'd2;
      4'd11:   head_s = 2'd3;
      default: begin
        head_s         = 2'd0;
        head_reference = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------
  assign out_of_range = (head_subframe > 4'd9) || (head_symbol > 4'd13) || (head_subcarrier >= SYMBOL_END);
  assign same_tag     = symbol_valid && (head_subframe == symbol_subframe) && (head_symbol == symbol_number);
  assign stray        = out_of_range || (same_tag && head_subcarrier < next_sc);
  assign tail_open    = symbol_valid && (next_sc != SYMBOL_END);
  assign symbol_begin = head_valid && !stray && !same_tag && !tail_open;
  assign in_symbol    = head_valid && !stray && (same_tag || symbol_begin);
  assign tail_pad     = head_valid && !stray && !same_tag && tail_open;

  // Take point and window start at the first element of a symbol
  assign take_point    = !window_started || (head_symbol == 4'd11 && rep == window_reps);
  assign take          = symbol_begin && take_point && cfg_req_seen && !cfg_ack;
  assign window_start  = symbol_begin && (head_symbol == 4'd0) && (!window_started || rep == window_reps);
  assign begin_written = head_reference && (window_started || window_start);
  assign gen_next      = take ? gen + 4'd1 : gen;
  assign rep_next      = window_start ? 8'd0 : ((head_symbol == 4'd0) ? rep + 8'd1 : rep);

  // Position of the subcarrier handled in this cycle
  assign position       = symbol_begin ? 8'd0 : next_sc;
  assign position_mod3  = symbol_begin ? 2'd0 : next_mod3;
  assign position_pilot = symbol_begin ? 5'd0 : next_pilot;
  assign written        = symbol_begin ? begin_written : symbol_written;
  assign short_before   = symbol_begin ? 1'b0 : symbol_short;
  assign gap            = (head_subcarrier != position);

  // A written symbol pads one subcarrier a cycle. Other symbols skip
  // their padding at once, since they write nothing.
  assign sequences_ok = (position != 8'd0) || (symbol_begin ? begin_ready : current_ready);
  assign emit_allowed = written && space && sequences_ok;
  assign emit         = (in_symbol || tail_pad) && emit_allowed;
  assign pop          = head_valid && (stray || (in_symbol && (!written || (emit_allowed && !gap))));

  // A symbol is short as soon as the element that needs the padding is
  // framed, since a flush can come while a written symbol waits to pad.
  assign pad          = tail_pad || (in_symbol && gap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid    <= 1'b0;
      symbol_subframe <= 4'd0;
      symbol_number   <= 4'd0;
      symbol_s        <= 2'd0;
      symbol_written  <= 1'b0;
      symbol_short    <= 1'b0;
      next_sc         <= 8'd0;
      next_mod3       <= 2'd0;
      next_pilot      <= 5'd0;
      stray_run       <= 1'b0;
    end else if (flush) begin
      symbol_valid <= 1'b0;
      stray_run    <= 1'b0;
    end else begin
      if (symbol_begin) begin
        symbol_valid    <= 1'b1;
        symbol_subframe <= head_subframe;
        symbol_number   <= head_symbol;
        symbol_s        <= head_s;
        symbol_written  <= begin_written;
      end

      if (emit) begin
        next_sc    <= position + 8'd1;
        next_mod3  <= (position_mod3 == 2'd2) ? 2'd0 : position_mod3 + 2'd1;
        next_pilot <= (position_mod3 == 2'd2 && position[0]) ? position_pilot + 5'd1 : position_pilot;
      end else if (tail_pad && !written) begin
        next_sc <= SYMBOL_END;
      end else if (in_symbol && !written) begin
        next_sc <= head_subcarrier + 8'd1;
      end else if (symbol_begin) begin
        next_sc    <= 8'd0;
        next_mod3  <= 2'd0;
        next_pilot <= 5'd0;
      end

      if (symbol_begin || pad) begin
        symbol_short <= short_before || pad;
      end

      if (head_valid && stray) begin
        stray_run <= 1'b1;
      end else if (pop) begin
        stray_run <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------
  // The gates also open while rst_n is low, so that the counters take
  // their reset value in simulation even when the reset has no falling edge.
  logic short_clk;
  logic stray_clk;

  rlm_clkgate u_gate_short_count (
    .clk         (clk),
    .enable      ((pad && !short_before) || !rst_n),
    .test_enable (scan_se),
    .gclk        (short_clk)
  );

  always_ff @(posedge short_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_count <= 16'd0;
    end else begin
      short_count <= short_count + 16'd1;
    end
  end

  rlm_clkgate u_gate_stray_count (
    .clk         (clk),
    .enable      ((head_valid && stray && !stray_run) || !rst_n),
    .test_enable (scan_se),
    .gclk        (stray_clk)
  );

  always_ff @(posedge stray_clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_count <= 16'd0;
    end else begin
      stray_count <= stray_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Configuration take-up and windows
  // ---------------------------------------------------------------
  logic take_clk;

  rlm_clkgate u_gate_take (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_se),
    .gclk        (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_next <= CFG_DEFAULT;
      gen      <= 4'd0;
    end else begin
      cfg_next <= cfg;
      gen      <= gen_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_started <= 1'b0;
      rep            <= 8'd0;
    end else if (flush) begin
      window_started <= 1'b0;
      rep            <= 8'd0;
    end else if (symbol_begin && head_symbol == 4'd0 && begin_written) begin
      window_started <= 1'b1;
      rep            <= rep_next;
    end
  end

  // Parameters of the window in force
  logic window_clk;

  rlm_clkgate u_gate_window (
    .clk         (clk),
    .enable      (window_start || !rst_n),
    .test_enable (scan_se),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_gen        <= 4'd0;
      window_own_pci    <= CFG_DEFAULT.own_pci;
      window_n1_pci     <= CFG_DEFAULT.n1_pci;
      window_n1_en      <= CFG_DEFAULT.n1_en;
      window_n2_pci     <= CFG_DEFAULT.n2_pci;
      window_n2_en      <= CFG_DEFAULT.n2_en;
      window_reps       <= CFG_DEFAULT.reps;
      window_seq_offset <= CFG_DEFAULT.seq_offset;
    end else begin
      window_gen        <= gen_next;
      window_own_pci    <= take ? cfg.own_pci : cfg_next.own_pci;
      window_n1_pci     <= take ? cfg.n1_pci : cfg_next.n1_pci;
      window_n1_en      <= take ? cfg.n1_en : cfg_next.n1_en;
      window_n2_pci     <= take ? cfg.n2_pci : cfg_next.n2_pci;
      window_n2_en      <= take ? cfg.n2_en : cfg_next.n2_en;
      window_reps       <= take ? cfg.reps : cfg_next.reps;
      window_seq_offset <= take ? cfg.seq_offset : cfg_next.seq_offset;
    end
  end

  logic header_clk;

  rlm_clkgate u_gate_header (
    .clk         (clk),
    .enable      (symbol_begin && begin_written),
    .test_enable (scan_se),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_word <= {
      head_subframe,
      head_s,
      rep_next,
      window_start,
      window_start ? gen_next : window_gen,
      5'd0,
      KIND_HEADER,
      6'd0
    };
  end

  // ---------------------------------------------------------------
  // Sequence preparation
  // ---------------------------------------------------------------
  // The engine prepares the symbol being started when it has not been
  // prepared, else the next reference symbol after the current one,
  // with the configuration that will hold for it.
  assign want_current = symbol_written && (next_sc == 8'd0);

  always_comb begin
    want_subframe = symbol_subframe;
    want_s        = symbol_s;
    if (!want_current) begin
      if (symbol_number < 4'd4) begin
        want_s = 2'd1;
      end else if (symbol_number < 4'd7) begin
        want_s = 2'd2;
      end else if (symbol_number < 4'd11) begin
        want_s = 2'd3;
      end else begin
        want_s        = 2'd0;
        want_subframe = (symbol_subframe == 4'd9) ? 4'd0 : symbol_subframe + 4'd1;
      end
    end
  end

  assign want_use_next = !want_current && (want_s == 2'd0) && (!window_started || rep == window_reps);
  assign prep_start    = symbol_valid && !(prep_live && prep_subframe == want_subframe && prep_s == want_s);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_live     <= 1'b0;
      prep_subframe <= 4'd0;
      prep_s        <= 2'd0;
      prep_use_next <= 1'b0;
    end else if (flush || (take && prep_use_next)) begin
      prep_live <= 1'b0;
    end else if (prep_start) begin
      prep_live     <= 1'b1;
      prep_subframe <= want_subframe;
      prep_s        <= want_s;
      prep_use_next <= want_use_next;
    end
  end

  assign current_ready = prepared && prep_live && (prep_subframe == symbol_subframe) && (prep_s == symbol_s);
  assign begin_ready   = prepared && prep_live && !(take && prep_use_next)
                      && (prep_subframe == head_subframe) && (prep_s == head_s);

  rlm_ingest_gold u_gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_se   (scan_se),
    .clear     (flush),
    .prepare   (prep_start),
    .subframe  (prep_subframe),
    .ref_symbol(prep_s),
    .own_pci   (prep_use_next ? cfg_next.own_pci : window_own_pci),
    .n1_pci    (prep_use_next ? cfg_next.n1_pci : window_n1_pci),
    .n2_pci    (prep_use_next ? cfg_next.n2_pci : window_n2_pci),
    .seq_offset(prep_use_next ? cfg_next.seq_offset : window_seq_offset),
    .prepared  (prepared),
    .load      (event_valid && event_first),
    .advance   (event_valid && event_mod3 == 2'd2 && event_odd),
    .seq_bits  (event_seq)
  );

  // ---------------------------------------------------------------
  // Event stage: reference elements of one subcarrier
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (flush) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= emit;
    end
  end

  logic event_clk;

  rlm_clkgate u_gate_event (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_se),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_first <= (position == 8'd0);
    event_s_odd <= symbol_begin ? head_s[0] : symbol_s[0];
    event_mod3  <= position_mod3;
    event_odd   <= position[0];
    event_pilot <= position_pilot;
    event_data  <= (tail_pad || gap) ? 32'd0 : head_data;
  end

  // Port 0 of a cell lies where k and pci have equal parity in symbols
  // 0 and 7, and unequal parity in symbols 4 and 11.
  assign event_present[0] = (event_mod3 == residue3(window_own_pci));
  assign event_present[1] = window_n1_en && (event_mod3 == residue3(window_n1_pci));
  assign event_present[2] = window_n2_en && (event_mod3 == residue3(window_n2_pci));
  assign event_port[0]    = (event_odd ^ window_own_pci[0]) ^ event_s_odd;
  assign event_port[1]    = (event_odd ^ window_n1_pci[0]) ^ event_s_odd;
  assign event_port[2]    = (event_odd ^ window_n2_pci[0]) ^ event_s_odd;
  assign event_push       = event_valid && (event_first || event_present != 3'd0);

  rlm_ingest_writer u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_se     (scan_se),
    .clear       (flush),
    .push        (event_push),
    .push_header (event_first),
    .push_data   (event_data),
    .push_present(event_present),
    .push_port   (event_port),
    .push_seq    (event_seq),
    .push_pilot  (event_pilot),
    .space       (space),
    .header_word (header_word),
    .window_cfg  (cfg_next),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data)
  );

endmodule
