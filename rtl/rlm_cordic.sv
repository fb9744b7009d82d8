// ------------------------------------------------------------------
// rlm_cordic.sv
// Normalizing vectoring CORDIC, two iterations a cycle
// ------------------------------------------------------------------

module rlm_cordic #(
  parameter int IN_BITS  = 35,
  parameter int TAG_BITS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      in_valid,
  input  logic signed [IN_BITS-1:0] in_i,
  input  logic signed [IN_BITS-1:0] in_q,
  input  logic [TAG_BITS-1:0]       in_tag,
  output logic                      out_valid,
  output logic [15:0]               out_angle,
  output logic signed [17:0]        out_x,
  output logic [4:0]                out_shift,
  output logic [TAG_BITS-1:0]       out_tag
);

  localparam int STAGES = 6;

  localparam logic [15:0] ATAN [2*STAGES] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

  logic [IN_BITS-1:0]        magnitude_bits;
  logic [4:0]                shift;
  logic signed [15:0]        shifted_i;
  logic signed [15:0]        shifted_q;

  logic [STAGES:0]           valid;
  logic signed [17:0]        x     [STAGES+1];
  logic signed [17:0]        y     [STAGES+1];
  logic [STAGES:1][15:0]     angle;
  logic [4:0]                shift_stage [STAGES+1];
  logic [TAG_BITS-1:0]       tag   [STAGES+1];

  // ---------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------
  assign magnitude_bits = (in_i ^ {IN_BITS{in_i[IN_BITS-1]}})
                        | (in_q ^ {IN_BITS{in_q[IN_BITS-1]}});

  // Bit length of the magnitude bits by halving: each step keeps the
  // upper half of the window if it holds a one, so the six index bits
  // come from six OR reductions and muxes instead of a 35-deep priority
  // chain.
  logic [63:0] window64;
  logic [31:0] window32;
  logic [15:0] window16;
  logic [7:0]  window8;
  logic [3:0]  window4;
  logic [1:0]  window2;
  logic [5:0]  top_index;

  assign window64     = 64'(magnitude_bits);
  assign top_index[5] = |window64[63:32];
  assign window32     = top_index[5] ? window64[63:32] : window64[31:0];
  assign top_index[4] = |window32[31:16];
  assign window16     = top_index[4] ? window32[31:16] : window32[15:0];
  assign top_index[3] = |window16[15:8];
  assign window8      = top_index[3] ? window16[15:8] : window16[7:0];
  assign top_index[2] = |window8[7:4];
  assign window4      = top_index[2] ? window8[7:4] : window8[3:0];
  assign top_index[1] = |window4[3:2];
  assign window2      = top_index[1] ? window4[3:2] : window4[1:0];
  assign top_index[0] = window2[1];

  // The bit length is top_index + 1 (0 without a one), and the shift
  // keeps 15 magnitude bits: max(0, length - 15).
  assign shift = (top_index > 6'd14) ? 5'(top_index - 6'd14) : 5'd0;
  assign shifted_i = 16'(in_i >>> shift);
  assign shifted_q = 16'(in_q >>> shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    x[0]           <= 18'(shifted_i);
    y[0]           <= 18'(shifted_q);
    shift_stage[0] <= shift;
    tag[0]         <= in_tag;
  end

  // ---------------------------------------------------------------
  // Iterations
  // ---------------------------------------------------------------
  for (genvar k = 0; k < STAGES; k++) begin : stage
    logic signed [17:0] x_start;
    logic signed [17:0] y_start;
    logic [15:0]        angle_start;
    logic signed [17:0] x_mid;
    logic signed [17:0] y_mid;
    logic [15:0]        angle_mid;
    logic signed [17:0] x_end;
    logic signed [17:0] y_end;
    logic [15:0]        angle_end;

    // Left half plane turned by half a turn first
    if (k == 0) begin : prerotate
      assign x_start     = x[0][17] ? -x[0] : x[0];
      assign y_start     = x[0][17] ? -y[0] : y[0];
      assign angle_start = x[0][17] ? 16'd32768 : 16'd0;
    end else begin : carry
      assign x_start     = x[k];
      assign y_start     = y[k];
      assign angle_start = angle[k];
    end

    always_comb begin
      if (!y_start[17]) begin
        x_mid     = x_start + (y_start >>> (2 * k));
        y_mid     = y_start - (x_start >>> (2 * k));
        angle_mid = angle_start + ATAN[2*k];
      end else begin
        x_mid     = x_start - (y_start >>> (2 * k));
        y_mid     = y_start + (x_start >>> (2 * k));
        angle_mid = angle_start - ATAN[2*k];
      end

      if (!y_mid[17]) begin
        x_end     = x_mid + (y_mid >>> (2 * k + 1));
        y_end     = y_mid - (x_mid >>> (2 * k + 1));
        angle_end = angle_mid + ATAN[2*k+1];
      end else begin
        x_end     = x_mid - (y_mid >>> (2 * k + 1));
        y_end     = y_mid + (x_mid >>> (2 * k + 1));
        angle_end = angle_mid - ATAN[2*k+1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[k+1] <= 1'b0;
      end else begin
        valid[k+1] <= valid[k] && !clear;
      end
    end

    always_ff @(posedge clk) begin
      x[k+1]           <= x_end;
      y[k+1]           <= y_end;
      angle[k+1]       <= angle_end;
      shift_stage[k+1] <= shift_stage[k];
      tag[k+1]         <= tag[k];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_angle = angle[STAGES];
  assign out_x     = x[STAGES];
  assign out_shift = shift_stage[STAGES];
  assign out_tag   = tag[STAGES];

endmodule
