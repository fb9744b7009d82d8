// ------------------------------------------------------------------
// rlm_interf.sv
// Neighbor reference correlation into the variance RAM
// ------------------------------------------------------------------

module rlm_interf
  import rlm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        scan_se,
  input  logic        clear,

  input  logic        nbr_valid,
  output logic        nbr_ready,
  input  logic [31:0] nbr_data,
  input  logic        hdr_valid,
  input  logic [1:0]  hdr_s,
  input  logic        hdr_half,
  input  wcfg_t       wcfg,
  output logic        nbr_busy,

  output logic        ivar_en,
  output logic        ivar_we,
  output logic [7:0]  ivar_addr,
  output logic [15:0] ivar_wdata,
  input  logic [15:0] ivar_rdata,

  input  logic        avg_rd_half,
  input  logic [2:0]  avg_rd_group,
  output logic [23:0] avg_rd_data0,
  output logic [23:0] avg_rd_data1
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic signed [11:0] di;
    logic signed [11:0] dq;
    logic               neighbor;
    logic               port;
    logic [4:0]         pilot;
    logic               odd;
    logic               first;
    logic               last;
    logic               half;
  } element_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic [7:0] addr;
  } update_t;

  // pci mod 6 >= 3, from pci mod 2 and pci mod 3
  function automatic logic upper_shift(input logic [8:0] pci);
    logic [3:0] sum;
    logic [2:0] fold;
    logic [1:0] residue;
    sum     = 4'(pci[1:0]) + 4'(pci[3:2]) + 4'(pci[5:4]) + 4'(pci[7:6]) + 4'(pci[8]);
    fold    = 3'(sum[1:0]) + 3'(sum[3:2]);
    case (fold)
      3'd1, 3'd4: residue = 2'd1;
      3'd2, 3'd5: residue = 2'd2;
      default:    residue = 2'd0;
    endcase
    return pci[0] ? (residue != 2'd1) : (residue == 2'd1);
  endfunction

  // ---------------------------------------------------------------
  // Symbol context
  // ---------------------------------------------------------------
  logic [1:0] context_s;
  logic       context_half;
  logic [1:0] element_s;
  logic       element_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_s    <= 2'd0;
      context_half <= 1'b0;
    end else if (clear) begin
      context_s    <= 2'd0;
      context_half <= 1'b0;
    end else if (hdr_valid) begin
      context_s    <= hdr_s;
      context_half <= hdr_half;
    end
  end

  // A header applies to the neighbor word taken in its own cycle
  assign element_s    = hdr_valid ? hdr_s : context_s;
  assign element_half = hdr_valid ? hdr_half : context_half;

  // ---------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------
  element_t               incoming;
  /* verilator lint_off MULTIDRIVEN */
  element_t [DEPTH-1:0]   queue;
  /* verilator lint_on MULTIDRIVEN */
  logic     [2:0]         count;
  logic                   push;
  logic                   pop;
  element_t               head;
  logic                   head_valid;
  logic                   incoming_nbr2;
  logic     [8:0]         incoming_pci;

  assign incoming_nbr2     = (nbr_data[7:6] == KIND_NBR2);
  assign incoming_pci      = incoming_nbr2 ? wcfg.n2_pci : wcfg.n1_pci;
  assign incoming.di       = nbr_data[31:20];
  assign incoming.dq       = nbr_data[19:8];
  assign incoming.neighbor = incoming_nbr2;
  assign incoming.port     = nbr_data[5];
  assign incoming.pilot    = nbr_data[4:0];
  assign incoming.odd      = upper_shift(incoming_pci) ^ nbr_data[5] ^ element_s[0];
  assign incoming.first    = (element_s == 2'd0);
  assign incoming.last     = (element_s == 2'd3);
  assign incoming.half     = element_half;

  assign nbr_ready  = (count != 3'(DEPTH));
  assign push       = nbr_valid && nbr_ready;
  assign head       = queue[0];
  assign head_valid = (count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (clear) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_queue
    logic load;
    logic entry_clk;

    assign load = push && (3'(e) == count - 3'(pop));

    if (e < DEPTH - 1) begin : gen_move
      rlm_clkgate u_gate_queue (
        .clk         (clk),
        .enable      (load || pop),
        .test_enable (scan_se),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (load) begin
          queue[e] <= incoming;
        end else begin
          queue[e] <= queue[e+1];
        end
      end
    end else begin : gen_tail
      rlm_clkgate u_gate_queue (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_se),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        queue[e] <= incoming;
      end
    end
  end

  // ---------------------------------------------------------------
  // Update issue
  // ---------------------------------------------------------------
  // An update takes two cycles, one for the I factors and one for the
  // Q factors. Pilot 0 only loads the previous pilot, and pilot 31 is
  // visited twice, for the words of pilots 30 and 31.
  logic       closing;
  logic       second_cycle;
  logic       pilot31_done;
  logic [2:0] issue_history;
  logic       issue;
  logic       head_pass;
  logic [4:0] target_pilot;
  logic [7:0] issue_addr;
  logic [1:0] pair;

  assign head_pass    = head_valid && !second_cycle && !closing && (head.pilot == 5'd0);
  assign issue        = head_valid && !second_cycle && !closing && (head.pilot != 5'd0)
                      && !issue_history[2];
  assign pop          = head_pass || (second_cycle && !((head.pilot == 5'd31) && !pilot31_done));
  assign target_pilot = ((head.pilot == 5'd31) && pilot31_done) ? 5'd31 : head.pilot - 5'd1;
  assign issue_addr   = {head.half, head.neighbor, target_pilot, head.odd};
  assign pair         = {head.neighbor, head.port};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_cycle  <= 1'b0;
      pilot31_done  <= 1'b0;
      issue_history <= 3'd0;
    end else if (clear) begin
      second_cycle  <= 1'b0;
      pilot31_done  <= 1'b0;
      issue_history <= 3'd0;
    end else begin
      second_cycle  <= issue;
      issue_history <= {issue_history[1:0], issue};
      if (second_cycle) begin
        pilot31_done <= (head.pilot == 5'd31) && !pilot31_done;
      end
    end
  end

  // ---------------------------------------------------------------
  // Correlation
  // ---------------------------------------------------------------
  // Registered factors, two 12 x 6 partial products, then the I product
  // and finally the rounded z, one stage each. The partials hold the I
  // factors' products two cycles after an issue.
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][11:0]   previous_i;
  logic [3:0][11:0]   previous_q;
  /* verilator lint_on MULTIDRIVEN */
  logic signed [11:0] factor_a;
  logic signed [11:0] factor_b;
  logic signed [17:0] partial_low;
  logic signed [17:0] partial_high;
  logic signed [23:0] partial_sum;
  logic signed [23:0] product_i;
  logic signed [24:0] correlation;
  logic signed [15:0] z;

  for (genvar c = 0; c < 4; c++) begin : gen_previous
    logic previous_clk;

    rlm_clkgate u_gate_previous (
      .clk         (clk),
      .enable      (pop && (pair == 2'(c))),
      .test_enable (scan_se),
      .gclk        (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous_i[c] <= head.di;
      previous_q[c] <= head.dq;
    end
  end

  logic factor_clk;

  rlm_clkgate u_gate_factor (
    .clk         (clk),
    .enable      (issue || second_cycle),
    .test_enable (scan_se),
    .gclk        (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_a <= second_cycle ? previous_q[pair] : previous_i[pair];
    factor_b <= second_cycle ? head.dq : head.di;
  end

  // Low digit unsigned, high digit signed
  always_ff @(posedge clk) begin
    partial_low  <= factor_a * signed'({1'b0, factor_b[5:0]});
    partial_high <= factor_a * signed'(factor_b[11:6]);
  end

  assign partial_sum = 24'(partial_low) + (24'(partial_high) <<< 6);

  logic product_clk;

  rlm_clkgate u_gate_product (
    .clk         (clk),
    .enable      (issue_history[1]),
    .test_enable (scan_se),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= partial_sum;
  end

  assign correlation = 25'(product_i) + 25'(partial_sum) + 25'sd256;

  always_ff @(posedge clk) begin
    z <= 16'(correlation >>> 9);
  end

  // ---------------------------------------------------------------
  // Read-modify-write pipeline
  // ---------------------------------------------------------------
  // An update issued in cycle c reads its word in c + 2, has z in
  // c + 4 and writes in c + 5.
  update_t            stage1;
  update_t            stage2;
  update_t            stage3;
  update_t            stage4;
  logic               pipeline_busy;
  logic signed [16:0] sum;
  logic signed [15:0] updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
    end else if (clear) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
    end else begin
      stage1 <= '{valid: issue, first: head.first, addr: issue_addr};
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
    end
  end

  assign sum = 17'(signed'(ivar_rdata)) + 17'(z);

  // z is within -16376 and 16384, so a first write needs no saturation
  always_comb begin
    if (stage4.first) begin
      updated = z;
    end else if (sum > 17'sd32767) begin
      updated = 16'sh7fff;
    end else if (sum < -17'sd32768) begin
      updated = 16'sh8000;
    end else begin
      updated = sum[15:0];
    end
  end

  assign pipeline_busy = stage1.valid || stage2.valid || stage3.valid || stage4.valid;

  // ---------------------------------------------------------------
  // Subframe close
  // ---------------------------------------------------------------
  // After the symbol 11 updates the 64 words of each enabled neighbor
  // are read back and summed in groups of eight q. The averages G are
  // held for both subframe parities, so the mapper reads one subframe's
  // values while the next subframe closes into the other half.
  logic [3:0]         finished;
  logic [3:0]         expected;
  logic               close_armed;
  logic               close_start;
  logic               close_half;
  logic [7:0]         close_count;
  logic               close_read;
  logic [1:0]         close_enable;
  logic [1:0]         close_fresh;
  logic [8:0]         close_pci [2];
  logic [1:0]         tracked;
  logic [8:0]         tracked_pci [2];
  logic [2:0]         fetch_valid;
  logic [6:0]         fetch_index [3];
  logic signed [18:0] group_sum;
  logic               group_ready;
  logic [3:0]         group_id;
  logic               group_last;
  logic               update_ready;
  logic [31:0]        update_select;
  logic               update_neighbor;
  logic               update_last;
  logic signed [18:0] update_sum;
  logic signed [23:0] update_old;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][1:0][7:0][23:0] average;
  /* verilator lint_on MULTIDRIVEN */
  logic signed [25:0] average_step;
  logic signed [23:0] average_new;

  // Pilot 31 of every enabled neighbor and port ends symbol 11
  assign expected    = {wcfg.n2_en, wcfg.n2_en, wcfg.n1_en, wcfg.n1_en};
  assign close_start = close_armed && !closing && (finished == expected) && !pipeline_busy;
  assign close_read  = closing && !close_count[7] && close_enable[close_count[6]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished    <= 4'd0;
      close_armed <= 1'b0;
      close_half  <= 1'b0;
    end else if (clear) begin
      finished    <= 4'd0;
      close_armed <= 1'b0;
      close_half  <= 1'b0;
    end else begin
      if (hdr_valid && hdr_s == 2'd3) begin
        close_armed <= 1'b1;
        close_half  <= hdr_half;
      end else if (update_ready && update_last) begin
        close_armed <= 1'b0;
      end
      if (update_ready && update_last) begin
        finished <= 4'd0;
      end else if (pop && head.last && head.pilot == 5'd31) begin
        finished[pair] <= 1'b1;
      end
    end
  end

  // A neighbor's average restarts after a flush, and when it was
  // disabled or had another PCI in the previous subframe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing     <= 1'b0;
      close_count <= 8'd0;
      tracked     <= 2'b00;
    end else if (clear) begin
      closing     <= 1'b0;
      close_count <= 8'd0;
      tracked     <= 2'b00;
    end else if (close_start) begin
      closing     <= 1'b1;
      close_count <= 8'd0;
    end else if (closing) begin
      if (!close_count[7]) begin
        close_count <= close_count + 8'd1;
      end
      if (update_ready && update_last) begin
        closing <= 1'b0;
        tracked <= close_enable;
      end
    end
  end

  logic close_clk;
  logic tracked_clk;

  rlm_clkgate u_gate_close (
    .clk         (clk),
    .enable      (close_start),
    .test_enable (scan_se),
    .gclk        (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_enable   <= {wcfg.n2_en, wcfg.n1_en};
    close_pci[0]   <= wcfg.n1_pci;
    close_pci[1]   <= wcfg.n2_pci;
    close_fresh[0] <= !tracked[0] || (tracked_pci[0] != wcfg.n1_pci);
    close_fresh[1] <= !tracked[1] || (tracked_pci[1] != wcfg.n2_pci);
  end

  rlm_clkgate u_gate_tracked (
    .clk         (clk),
    .enable      (closing && update_ready && update_last),
    .test_enable (scan_se),
    .gclk        (tracked_clk)
  );

  always_ff @(posedge tracked_clk) begin
    tracked_pci[0] <= close_pci[0];
    tracked_pci[1] <= close_pci[1];
  end

  // Read data follows the read by two cycles
  // The write select of the 32 averages is one-hot in flops, because
  // each bit enables 24 of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 3'd0;
      group_ready   <= 1'b0;
      update_ready  <= 1'b0;
      update_select <= 32'd0;
    end else if (clear) begin
      fetch_valid   <= 3'd0;
      group_ready   <= 1'b0;
      update_ready  <= 1'b0;
      update_select <= 32'd0;
    end else begin
      fetch_valid   <= {fetch_valid[1:0], closing && !close_count[7]};
      group_ready   <= fetch_valid[2] && (fetch_index[2][2:0] == 3'd7);
      update_ready  <= group_ready;
      update_select <= group_ready ? 32'd1 << {close_half, group_id} : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index[0] <= close_count[6:0];
    fetch_index[1] <= fetch_index[0];
    fetch_index[2] <= fetch_index[1];
  end

  logic group_clk;
  logic update_clk;

  rlm_clkgate u_gate_group (
    .clk         (clk),
    .enable      (fetch_valid[2]),
    .test_enable (scan_se),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_sum  <= ((fetch_index[2][2:0] == 3'd0) ? 19'sd0 : group_sum)
                + 19'(signed'(ivar_rdata));
    group_id   <= fetch_index[2][6:3];
    group_last <= (fetch_index[2] == 7'd127);
  end

  // G update of one group: the old value and the sum first, then the step
  rlm_clkgate u_gate_update (
    .clk         (clk),
    .enable      (group_ready),
    .test_enable (scan_se),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_neighbor <= group_id[3];
    update_last     <= group_last;
    update_sum      <= group_sum;
    update_old      <= average[!close_half][group_id[3]][group_id[2:0]];
  end

  assign average_step = close_fresh[update_neighbor]
                      ? 26'(update_sum) <<< 4
                      : 26'(update_old) + 26'(update_sum) - 26'(update_old >>> 4);

  always_comb begin
    if (!close_enable[update_neighbor]) begin
      average_new = 24'sd0;
    end else if (average_step > 26'sd8388607) begin
      average_new = 24'sh7fffff;
    end else if (average_step < -26'sd8388608) begin
      average_new = 24'sh800000;
    end else begin
      average_new = average_step[23:0];
    end
  end

  for (genvar e = 0; e < 32; e++) begin : gen_average
    logic average_clk;

    rlm_clkgate u_gate_average (
      .clk         (clk),
      .enable      (update_select[e]),
      .test_enable (scan_se),
      .gclk        (average_clk)
    );

    always_ff @(posedge average_clk) begin
      average[e / 16][(e / 8) % 2][e % 8] <= average_new;
    end
  end

  assign avg_rd_data0 = average[avg_rd_half][0][avg_rd_group];
  assign avg_rd_data1 = average[avg_rd_half][1][avg_rd_group];

  assign nbr_busy = head_valid || pipeline_busy || close_armed;

  // ---------------------------------------------------------------
  // RAM port
  // ---------------------------------------------------------------
  // Writes have a fixed slot three cycles after their read, and no
  // update issues three cycles after another, so a write never meets
  // an update read. The close runs only with the pipeline empty.
  logic update_read;

  assign update_read = stage1.valid && !stage1.first;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ivar_en   <= 1'b0;
      ivar_we   <= 1'b0;
      ivar_addr <= 8'd0;
    end else if (clear) begin
      ivar_en <= 1'b0;
      ivar_we <= 1'b0;
    end else if (stage4.valid) begin
      ivar_en   <= 1'b1;
      ivar_we   <= 1'b1;
      ivar_addr <= stage4.addr;
    end else if (update_read) begin
      ivar_en   <= 1'b1;
      ivar_we   <= 1'b0;
      ivar_addr <= stage1.addr;
    end else if (close_read) begin
      ivar_en   <= 1'b1;
      ivar_we   <= 1'b0;
      ivar_addr <= {close_half, close_count[6:0]};
    end else begin
      ivar_en <= 1'b0;
      ivar_we <= 1'b0;
    end
  end

  // The gate also opens while rst_sync_n is low, so that the register takes
  // its reset value in simulation even when the reset has no falling edge.
  logic wdata_clk;

  rlm_clkgate u_gate_ivar_wdata (
    .clk         (clk),
    .enable      ((stage4.valid && !clear) || !rst_sync_n),
    .test_enable (scan_se),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ivar_wdata <= 16'd0;
    end else begin
      ivar_wdata <= updated;
    end
  end

endmodule
