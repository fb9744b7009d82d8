// ------------------------------------------------------------------
// tb_gold.sv
// Unit testbench of rlm_ingest_gold
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_gold;

  localparam int TRIALS   = 12;
  localparam int PILOTS   = 32;
  localparam int SEQ_BITS = 2 * (256 + PILOTS);
  localparam int NC       = 1600;

  logic       clk        = 1'b0;
  logic       rst_n      = 1'b0;
  logic       prepare    = 1'b0;
  logic [3:0] subframe   = '0;
  logic [1:0] ref_symbol = '0;
  logic [8:0] own_pci    = '0;
  logic [8:0] n1_pci     = '0;
  logic [8:0] n2_pci     = '0;
  logic [7:0] seq_offset = '0;
  logic       prepared;
  logic       load       = 1'b0;
  logic       advance    = 1'b0;
  logic [5:0] seq_bits;

  int errors       = 0;
  int pilots_read  = 0;
  int window_loads = 0;
  int window_first = 1000;
  int window_last  = 0;

  always #8.138 clk = ~clk;

  rlm_ingest_gold dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_se   (1'b0),
    .clear     (1'b0),
    .prepare   (prepare),
    .subframe  (subframe),
    .ref_symbol(ref_symbol),
    .own_pci   (own_pci),
    .n1_pci    (n1_pci),
    .n2_pci    (n2_pci),
    .seq_offset(seq_offset),
    .prepared  (prepared),
    .load      (load),
    .advance   (advance),
    .seq_bits  (seq_bits)
  );

  // ---------------------------------------------------------------
  // Reference sequences (specification, section 3.3)
  // ---------------------------------------------------------------
  typedef struct {
    int                  subframe;
    int                  s;
    int                  pci [3];
    int                  offset;
    logic [SEQ_BITS-1:0] c [3];
  } setup_t;

  function automatic logic [30:0] c_init_of(input setup_t setup, input int index);
    int     symbol;
    int     ns;
    int     l;
    longint pci_term;
    longint value;
    symbol   = (setup.s == 0) ? 0 : (setup.s == 1) ? 4 : (setup.s == 2) ? 7 : 11;
    ns       = 2 * setup.subframe + ((symbol >= 7) ? 1 : 0);
    l        = symbol % 7;
    pci_term = 2 * setup.pci[index] + 1;
    value    = 1024 * longint'(7 * (ns + 1) + l + 1) * pci_term + pci_term;
    return 31'(value % (64'd1 << 31));
  endfunction

  function automatic logic [SEQ_BITS-1:0] gold(input logic [30:0] c_init);
    bit x1 [NC + SEQ_BITS + 31];
    bit x2 [NC + SEQ_BITS + 31];
    logic [SEQ_BITS-1:0] c;
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = c_init[n];
    end
    for (int n = 0; n < NC + SEQ_BITS; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    for (int n = 0; n < SEQ_BITS; n++) begin
      c[n] = x1[n + NC] ^ x2[n + NC];
    end
    return c;
  endfunction

  function automatic logic [5:0] expected_bits(input setup_t setup, input int pilot);
    int m;
    m = setup.offset + pilot;
    return {setup.c[2][2*m + 1], setup.c[2][2*m], setup.c[1][2*m + 1], setup.c[1][2*m],
            setup.c[0][2*m + 1], setup.c[0][2*m]};
  endfunction

  // ---------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------
  // Entered at a falling edge. Pilot 0 comes from the prepared
  // registers, the others from the running registers.
  task automatic read_pilots(input string label, input int trial, input setup_t setup);
    logic [5:0] expected;
    for (int p = 0; p < PILOTS; p++) begin
      load    = (p == 0);
      advance = 1'b1;
      @(posedge clk);
      expected = expected_bits(setup, p);
      if (seq_bits !== expected) begin
        $display("FAIL %s trial %0d pilot %0d: seq_bits %b, %b expected", label, trial, p, seq_bits, expected);
        errors++;
      end
      pilots_read++;
      @(negedge clk);
    end
    load    = 1'b0;
    advance = 1'b0;
  endtask

  task automatic wait_prepared(input int trial);
    int cycles;
    cycles = 0;
    while (!prepared) begin
      @(negedge clk);
      cycles++;
      if (cycles > 300) begin
        $display("FAIL trial %0d: not prepared after 300 cycles", trial);
        errors++;
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------
  // Each trial prepares a new symbol and loads in the cycle in which
  // cell 0's preparation ends (cell_done with cell_index 0). The edge
  // that closes it first writes the prepared registers, so the load
  // must still read the previous preparation in all three cells.
  // This drives the module outside what rlm_ingest ever does: ingest
  // loads only after a cycle with prepared high, so no later than one
  // cycle after a preparation starts.
  initial begin
    int     corners [7] = '{0, 1, 7, 8, 9, 219, 255};
    setup_t previous;
    setup_t current;
    int     cycles;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int t = 0; t < TRIALS; t++) begin
      // Offset corners first, then random
      current.subframe = $urandom_range(0, 9);
      current.s        = $urandom_range(0, 3);
      current.offset   = (t >= 1 && t <= 7) ? corners[t - 1] : $urandom_range(0, 255);
      foreach (current.pci[k]) begin
        current.pci[k] = $urandom_range(0, 503);
      end
      if (t > 0 && current.subframe == previous.subframe && current.s == previous.s
          && current.pci[0] == previous.pci[0]) begin
        current.pci[0] = (current.pci[0] + 1) % 504;
      end
      foreach (current.c[k]) begin
        current.c[k] = gold(c_init_of(current, k));
      end

      // Start, loading in the same cycle as ingest does
      subframe   = 4'(current.subframe);
      ref_symbol = 2'(current.s);
      own_pci    = 9'(current.pci[0]);
      n1_pci     = 9'(current.pci[1]);
      n2_pci     = 9'(current.pci[2]);
      seq_offset = 8'(current.offset);
      prepare    = 1'b1;
      load       = (t > 0);
      @(posedge clk);
      if (t > 0 && seq_bits !== expected_bits(previous, 0)) begin
        $display("FAIL start trial %0d: seq_bits %b, %b expected", t, seq_bits, expected_bits(previous, 0));
        errors++;
      end
      @(negedge clk);
      prepare = 1'b0;
      load    = 1'b0;

      // Load in cell 0's last cycle
      cycles = 1;
      while (!(dut.cell_done && dut.cell_index == 2'd0) && cycles <= 100) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > 100) begin
        $display("FAIL trial %0d: cell 0 not done after 100 cycles", t);
        errors++;
      end else if (t > 0) begin
        read_pilots("window", t, previous);
        window_loads++;
        window_first = (cycles < window_first) ? cycles : window_first;
        window_last  = (cycles > window_last) ? cycles : window_last;
      end

      // Load after the preparation
      wait_prepared(t);
      repeat ($urandom_range(1, 4)) @(negedge clk);
      read_pilots("prepared", t, current);

      previous = current;
      repeat ($urandom_range(1, 4)) @(negedge clk);
    end

    $display("trials %0d, window loads %0d at %0d to %0d cycles after prepare, pilots read %0d",
             TRIALS, window_loads, window_first, window_last, pilots_read);
    if (window_loads != TRIALS - 1) begin
      $display("FAIL %0d window loads, %0d expected", window_loads, TRIALS - 1);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST FAIL time-out");
    $finish;
  end

endmodule
