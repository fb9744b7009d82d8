// ------------------------------------------------------------------
// rlm_interp_fill.sv
// Merged pilots from the accumulator bank
// ------------------------------------------------------------------

module rlm_interp_fill #(
  parameter  int SLOTS       = 13,
  localparam int SLOT_BITS   = $clog2(SLOTS),
  // Bank read data two cycles after the address flop
  localparam int ACC_LATENCY = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_sync_n,
  input  logic                 scan_se,
  input  logic                 clear,
  input  logic                 start,
  input  logic                 parity,
  input  logic [15:0]          recip,
  input  logic [6:0]           limit,

  output logic                 iacc_en,
  output logic [7:0]           iacc_addr,
  input  logic [47:0]          iacc_rdata,

  output logic                 reading,
  output logic                 pilot_valid,
  output logic                 pilot_port,
  output logic [SLOT_BITS-1:0] pilot_slot,
  output logic [31:0]          pilot_data
);

  // Read order: for each g, port 0 then port 1, each as two bank words
  logic                 active;
  logic [6:0]           fill_g;
  logic                 fill_port;
  logic                 fill_word;
  logic [SLOT_BITS-1:0] fill_slot;
  logic                 request;
  logic                 half_select;

  // Read tags, one stage per cycle of bank latency
  logic                 tag_valid [ACC_LATENCY+1];
  logic                 tag_word  [ACC_LATENCY+1];
  logic                 tag_port  [ACC_LATENCY+1];
  logic [SLOT_BITS-1:0] tag_slot  [ACC_LATENCY+1];
  logic                 tag_busy;

  // Merge
  logic [47:0]          first_word;
  logic                 sum_valid;
  logic signed [24:0]   sum_re;
  logic signed [24:0]   sum_im;
  logic                 sum_port;
  logic [SLOT_BITS-1:0] sum_slot;

  // Scale, real part then imaginary part through one multiplier pair
  logic                 second;
  logic signed [24:0]   operand;
  logic                 operand_port;
  logic [SLOT_BITS-1:0] operand_slot;
  logic                 prod_first;
  logic                 prod_second;
  logic [28:0]          prod_low;
  logic signed [28:0]   prod_high;
  logic [15:0]          scaled;
  logic [15:0]          pilot_re;

  // ---------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------
  assign request = active && (fill_g < limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      fill_g    <= '0;
      fill_port <= 1'b0;
      fill_word <= 1'b0;
      fill_slot <= '0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (start) begin
      active    <= 1'b1;
      fill_g    <= '0;
      fill_port <= 1'b0;
      fill_word <= 1'b0;
      fill_slot <= '0;
    end else if (request) begin
      fill_word <= !fill_word;
      if (fill_word) begin
        fill_port <= !fill_port;
      end
      if (fill_word && fill_port) begin
        fill_g <= fill_g + 7'd1;
        if (fill_slot == SLOT_BITS'(SLOTS - 1)) begin
          fill_slot <= '0;
        end else begin
          fill_slot <= fill_slot + 1'b1;
        end
        if (fill_g == 7'd63) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Symbols 0 and 7 hold the g of parity par_p, symbols 4 and 11 the
  // others. Port 1 has the inverse parity of port 0.
  assign half_select = fill_g[0] ^ parity ^ fill_port;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      iacc_en <= 1'b0;
    end else begin
      iacc_en <= request && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      iacc_addr <= {fill_port, fill_word, half_select, fill_g[5:1]};
    end
  end

  // ---------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= ACC_LATENCY; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= request && !clear;
      for (int i = 1; i <= ACC_LATENCY; i++) begin
        tag_valid[i] <= tag_valid[i-1] && !clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_word[0] <= fill_word;
    tag_port[0] <= fill_port;
    tag_slot[0] <= fill_slot;
    for (int i = 1; i <= ACC_LATENCY; i++) begin
      tag_word[i] <= tag_word[i-1];
      tag_port[i] <= tag_port[i-1];
      tag_slot[i] <= tag_slot[i-1];
    end
  end

  always_comb begin
    tag_busy = 1'b0;
    for (int i = 0; i <= ACC_LATENCY; i++) begin
      tag_busy = tag_busy || tag_valid[i];
    end
  end

  assign reading = active || tag_busy;

  // ---------------------------------------------------------------
  // Merge the two words of a pilot
  // ---------------------------------------------------------------
  logic first_clk;
  logic sum_clk;

  rlm_clkgate u_gate_first_word (
    .clk         (clk),
    .enable      (tag_valid[ACC_LATENCY] && !tag_word[ACC_LATENCY]),
    .test_enable (scan_se),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= iacc_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tag_valid[ACC_LATENCY] && tag_word[ACC_LATENCY] && !clear;
    end
  end

  rlm_clkgate u_gate_sum (
    .clk         (clk),
    .enable      (tag_valid[ACC_LATENCY] && tag_word[ACC_LATENCY]),
    .test_enable (scan_se),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re   <= 25'($signed(first_word[47:24])) + 25'($signed(iacc_rdata[47:24]));
    sum_im   <= 25'($signed(first_word[23:0])) + 25'($signed(iacc_rdata[23:0]));
    sum_port <= tag_port[ACC_LATENCY];
    sum_slot <= tag_slot[ACC_LATENCY];
  end

  // ---------------------------------------------------------------
  // Scale by RECIP, split at bit 13 so that each product stays small
  // ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second      <= 1'b0;
      prod_first  <= 1'b0;
      prod_second <= 1'b0;
      pilot_valid <= 1'b0;
    end else begin
      second      <= sum_valid && !clear;
      prod_first  <= second && !clear;
      prod_second <= prod_first && !clear;
      pilot_valid <= prod_second && !clear;
    end
  end

  // Operand register, so that no select precedes the multipliers
  logic operand_clk;

  rlm_clkgate u_gate_operand (
    .clk         (clk),
    .enable      (sum_valid || second),
    .test_enable (scan_se),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (sum_valid) begin
      operand <= sum_re;
    end else begin
      operand <= sum_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!sum_valid && second) begin
      operand_port <= sum_port;
      operand_slot <= sum_slot;
    end
  end

  always_ff @(posedge clk) begin
    prod_low  <= 29'(operand[12:0]) * 29'(recip);
    prod_high <= 29'($signed(operand[24:13])) * 29'($signed({1'b0, recip}));
  end

  assign scaled = 16'(((32'(prod_high) << 13) + 32'(prod_low)) >> 16);

  logic pilot_re_clk;
  logic pilot_clk;

  rlm_clkgate u_gate_pilot_re (
    .clk         (clk),
    .enable      (prod_first),
    .test_enable (scan_se),
    .gclk        (pilot_re_clk)
  );

  always_ff @(posedge pilot_re_clk) begin
    pilot_re <= scaled;
  end

  rlm_clkgate u_gate_pilot (
    .clk         (clk),
    .enable      (prod_second),
    .test_enable (scan_se),
    .gclk        (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    pilot_data <= {pilot_re, scaled};
    pilot_port <= operand_port;
    pilot_slot <= operand_slot;
  end

endmodule
