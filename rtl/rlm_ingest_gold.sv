// ------------------------------------------------------------------
// rlm_ingest_gold.sv
// Gold sequences of the own and neighbor cells
// ------------------------------------------------------------------

module rlm_ingest_gold (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_se,
  input  logic       clear,

  // Preparation of one reference symbol for all three cells
  input  logic       prepare,
  input  logic [3:0] subframe,
  input  logic [1:0] ref_symbol,
  input  logic [8:0] own_pci,
  input  logic [8:0] n1_pci,
  input  logic [8:0] n2_pci,
  input  logic [7:0] seq_offset,
  output logic       prepared,

  // Sequence bits of the current pilot, {c(2m+1), c(2m)} per cell
  input  logic       load,
  input  logic       advance,
  output logic [5:0] seq_bits
);

  typedef enum logic [1:0] {
    IDLE,
    PRODUCT,
    JUMP,
    STEP
  } state_t;

  state_t      state;
  logic [1:0]  cell_index;
  logic [8:0]  remaining;
  logic [27:0] c_init;
  logic [30:0] x1_work;
  logic [30:0] x2_work;
  logic [30:0] x1_jump;
  logic [30:0] x2_jump;
  logic        long_step;
  logic        cell_done;

  logic [8:0]  cell_pci;
  logic [4:0]  slot;
  logic [7:0]  slot_symbol;
  logic [9:0]  pci_term;
  logic [17:0] product;

  logic [30:0] x1_ready;
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0][30:0] x2_ready;
  /* verilator lint_on MULTIDRIVEN */
  logic [30:0] x1_run;
  logic [30:0] x2_run [3];
  logic [30:0] x1_now;
  logic [30:0] x2_now [3];

  // ---------------------------------------------------------------
  // Register advance, 2 or 16 positions
  // ---------------------------------------------------------------
  function automatic logic [30:0] advance_x1(input logic [30:0] value, input logic wide);
    logic [46:0] bits;
    bits[30:0] = value;
    for (int n = 0; n < 16; n++) begin
      bits[n + 31] = bits[n + 3] ^ bits[n];
    end
    return wide ? bits[46:16] : bits[32:2];
  endfunction

  function automatic logic [30:0] advance_x2(input logic [30:0] value, input logic wide);
    logic [46:0] bits;
    bits[30:0] = value;
    for (int n = 0; n < 16; n++) begin
      bits[n + 31] = bits[n + 3] ^ bits[n + 2] ^ bits[n + 1] ^ bits[n];
    end
    return wide ? bits[46:16] : bits[32:2];
  endfunction

  // ---------------------------------------------------------------
  // c_init = 2^10 (7 (ns + 1) + l + 1) (2 pci + 1) + 2 pci + 1
  // ---------------------------------------------------------------
  // The product stays below 2^18 and 2 pci + 1 below 2^10, so the sum
  // is a concatenation and never reaches the modulo 2^31.
  always_comb begin
    case (cell_index)
      2'd0:    cell_pci = own_pci;
      2'd1:    cell_pci = n1_pci;
      default: cell_pci = n2_pci;
    endcase
  end

  assign slot        = {subframe, ref_symbol[1]};
  assign slot_symbol = 8'({slot, 3'b000}) - 8'(slot) + (ref_symbol[0] ? 8'd12 : 8'd8);
  assign pci_term    = {cell_pci, 1'b1};
  assign product     = slot_symbol * pci_term;

  rlm_ingest_gold_jump u_jump (
    .c_init  ({3'b000, c_init}),
    .x1_state(x1_jump),
    .x2_state(x2_jump)
  );

  // ---------------------------------------------------------------
  // Preparation sequencer
  // ---------------------------------------------------------------
  assign long_step = (remaining >= 9'd16);
  assign cell_done = (state == STEP) && (remaining == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      cell_index      <= 2'd0;
      remaining <= 9'd0;
      prepared  <= 1'b0;
    end else if (clear) begin
      state    <= IDLE;
      prepared <= 1'b0;
    end else if (prepare) begin
      state    <= PRODUCT;
      cell_index     <= 2'd0;
      prepared <= 1'b0;
    end else begin
      case (state)
        PRODUCT: begin
          state <= JUMP;
        end
        JUMP: begin
          state     <= STEP;
          remaining <= {seq_offset, 1'b0};
        end
        STEP: begin
          if (cell_done) begin
            if (cell_index == 2'd2) begin
              state    <= IDLE;
              prepared <= 1'b1;
            end else begin
              state <= PRODUCT;
              cell_index  <= cell_index + 2'd1;
            end
          end else if (long_step) begin
            remaining <= remaining - 9'd16;
          end else begin
            remaining <= remaining - 9'd2;
          end
        end
        default: begin
        end
      endcase
    end
  end

  logic product_clk;
  logic work_clk;
  logic ready_clk;

  rlm_clkgate u_gate_c_init (
    .clk         (clk),
    .enable      (state == PRODUCT),
    .test_enable (scan_se),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    c_init <= {product, pci_term};
  end

  rlm_clkgate u_gate_work (
    .clk         (clk),
    .enable      ((state == JUMP) || (state == STEP)),
    .test_enable (scan_se),
    .gclk        (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (state == JUMP) begin
      x1_work <= x1_jump;
      x2_work <= x2_jump;
    end else begin
      x1_work <= advance_x1(x1_work, long_step);
      x2_work <= advance_x2(x2_work, long_step);
    end
  end

  // Prepared registers of the next reference symbol
  rlm_clkgate u_gate_x1_ready (
    .clk         (clk),
    .enable      (cell_done),
    .test_enable (scan_se),
    .gclk        (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    x1_ready <= x1_work;
  end

  for (genvar c = 0; c < 3; c++) begin : gen_ready
    logic cell_clk;

    rlm_clkgate u_gate_x2_ready (
      .clk         (clk),
      .enable      (cell_done && (cell_index == 2'(c))),
      .test_enable (scan_se),
      .gclk        (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      x2_ready[c] <= x2_work;
    end
  end

  // ---------------------------------------------------------------
  // Running registers, two positions per pilot
  // ---------------------------------------------------------------
  // The first pilot of a symbol reads the prepared registers directly.
  // A new preparation writes them no earlier than three cycles after
  // its start, later than that first read.
  logic run_clk;

  assign x1_now = load ? x1_ready : x1_run;

  rlm_clkgate u_gate_run (
    .clk         (clk),
    .enable      (load || advance),
    .test_enable (scan_se),
    .gclk        (run_clk)
  );

  for (genvar c = 0; c < 3; c++) begin : gen_cell
    assign x2_now[c]         = load ? x2_ready[c] : x2_run[c];
    assign seq_bits[2*c]     = x1_now[0] ^ x2_now[c][0];
    assign seq_bits[2*c + 1] = x1_now[1] ^ x2_now[c][1];

    always_ff @(posedge run_clk) begin
      x2_run[c] <= advance ? advance_x2(x2_now[c], 1'b0) : x2_now[c];
    end
  end

  always_ff @(posedge run_clk) begin
    x1_run <= advance ? advance_x1(x1_now, 1'b0) : x1_now;
  end

endmodule
