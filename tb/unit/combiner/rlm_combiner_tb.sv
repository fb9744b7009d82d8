// ------------------------------------------------------------------
// rlm_combiner_tb.sv
// Unit testbench of the combiner and its loop bound
// ------------------------------------------------------------------

module rlm_combiner_tb;
  import rlm_pkg::*;

  localparam int LOOP_LIMIT  = 20;
  localparam int DRAIN_LIMIT = 360;
  localparam int TIMEOUT     = 400000;

  // ---------------------------------------------------------------
  // Clock, reset and DUT
  // ---------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n;
  logic        rst_sync_n;
  logic        scan_se = 1'b0;
  logic        flush;
  logic        clear;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        nbr_valid;
  logic        nbr_ready;
  logic [31:0] nbr_data;
  logic        hdr_valid;
  logic [1:0]  hdr_s;
  logic        hdr_half;
  wcfg_t       wcfg;
  logic        nbr_busy;
  logic        acc0_en;
  logic        acc0_we;
  logic [7:0]  acc0_addr;
  logic [47:0] acc0_wdata;
  logic [47:0] acc0_rdata;
  logic        acc1_en;
  logic        acc1_we;
  logic [7:0]  acc1_addr;
  logic [47:0] acc1_wdata;
  logic [47:0] acc1_rdata;
  logic        iacc_en;
  logic [7:0]  iacc_addr;
  logic [47:0] iacc_rdata;
  logic        win_done;
  logic        win_bank;
  logic [7:0]  win_num;
  wcfg_t       win_cfg;
  logic        interp_busy;
  logic        sp_en;
  logic        sp_port;
  logic        sp_we;
  logic [5:0]  sp_addr;
  logic [31:0] sp_wdata;
  logic [31:0] sp_rdata;
  logic        sf_done;
  logic [3:0]  sf_subframe;
  logic        sf_half;
  logic [7:0]  sf_win_num;
  logic        sf_use_cur;
  logic        sf_prev_ok;
  wcfg_t       sf_cfg;
  logic        map_done;
  logic        noise_rd_half;
  logic [3:0]  noise_rd_prb;
  logic [26:0] noise_rd_data;
  logic [23:0] freq;
  logic [15:0] resync_count;

  always #5 clk = !clk;

  rlm_combiner dut (.*);

  // Accumulator banks on the kit macros
  rlm_sram_sp #(.WORDS(256), .BITS(48)) u_acc0_ram (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .enable     (acc0_en),
    .write      (acc0_we),
    .addr       (acc0_addr),
    .wdata      (acc0_wdata),
    .rdata      (acc0_rdata),
    .bist_run   (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  rlm_sram_sp #(.WORDS(256), .BITS(48)) u_acc1_ram (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .enable     (acc1_en),
    .write      (acc1_we),
    .addr       (acc1_addr),
    .wdata      (acc1_wdata),
    .rdata      (acc1_rdata),
    .bist_run   (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  // ---------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------
  typedef struct {
    int          symbol;
    logic [23:0] freq;
    int          sine;
    int          cosine;
  } step_t;

  typedef struct {
    int          win;
    int          bank;
    logic [47:0] words [256];
  } window_t;

  typedef struct {
    int subframe;
    int half;
    int win;
    int use_cur;
    int prev_ok;
    int noise [16];
  } subframe_t;

  string       case_dir;
  string       case_name;
  int          reps_r;
  int          gap_percent;
  int          interp_hold;
  int          map_delay;
  int          expect_resync;
  int          expect_holds;
  logic [23:0] expect_freq;
  step_t       steps [$];
  window_t     windows [$];
  subframe_t   subframes [$];
  int          header_s [$];
  int          header_half [$];
  logic [31:0] neighbors [$];

  int          errors;
  int          loop_max;
  int          loop_limit;
  int          loop_count;
  int          drain_max;
  int          cycle;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s: %s (cycle %0d)", case_name, text, cycle);
    end
  endtask

  function automatic int open_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s/%s", case_dir, name);
      $fatal(1);
    end
    return fd;
  endfunction

  task automatic load_case();
    int          fd;
    int          seed;
    int          count;
    step_t       step;
    window_t     window;
    subframe_t   sub;
    int          value_s;
    int          value_half;
    logic [31:0] word;

    steps.delete();
    windows.delete();
    subframes.delete();
    header_s.delete();
    header_half.delete();
    neighbors.delete();

    fd = open_file("settings.txt");
    count = $fscanf(fd, "%d %d %d %d %d %d %h %d", reps_r, gap_percent, interp_hold, map_delay,
                    seed, expect_resync, expect_freq, expect_holds);
    if (count != 8) begin
      $display("ERROR %s: settings.txt unreadable", case_dir);
      $fatal(1);
    end
    $fclose(fd);
    void'($urandom(seed));

    fd = open_file("steps.txt");
    while ($fscanf(fd, "%d %h %d %d", step.symbol, step.freq, step.sine, step.cosine) == 4) begin
      steps.push_back(step);
    end
    $fclose(fd);

    fd = open_file("windows.txt");
    while ($fscanf(fd, "%d %d", window.win, window.bank) == 2) begin
      for (int a = 0; a < 256; a++) begin
        if ($fscanf(fd, "%h", window.words[a]) != 1) begin
          $display("ERROR %s: windows.txt short", case_dir);
          $fatal(1);
        end
      end
      windows.push_back(window);
    end
    $fclose(fd);

    fd = open_file("subframes.txt");
    while ($fscanf(fd, "%d %d %d %d %d", sub.subframe, sub.half, sub.win, sub.use_cur,
                   sub.prev_ok) == 5) begin
      for (int j = 0; j < 16; j++) begin
        if ($fscanf(fd, "%d", sub.noise[j]) != 1) begin
          $display("ERROR %s: subframes.txt short", case_dir);
          $fatal(1);
        end
      end
      subframes.push_back(sub);
    end
    $fclose(fd);

    fd = open_file("headers.txt");
    while ($fscanf(fd, "%d %d", value_s, value_half) == 2) begin
      header_s.push_back(value_s);
      header_half.push_back(value_half);
    end
    $fclose(fd);

    fd = open_file("neighbors.txt");
    while ($fscanf(fd, "%h", word) == 1) begin
      neighbors.push_back(word);
    end
    $fclose(fd);

    if (steps.size() == 0 || windows.size() == 0 || subframes.size() == 0) begin
      $display("ERROR %s: no expected values", case_dir);
      $fatal(1);
    end
  endtask

  // ---------------------------------------------------------------
  // Single pilots: estimate RAM behind the interpolator's arbiter,
  // which registers the request, so data returns three cycles later
  // ---------------------------------------------------------------
  logic        sp_en_q;
  logic        sp_we_q;
  logic        sp_port_q;
  logic [5:0]  sp_addr_q;
  logic [31:0] sp_wdata_q;
  logic [31:0] est_memory [2][64];
  logic [31:0] est_dout;
  logic [31:0] est_rdata;

  always @(posedge clk) begin
    sp_en_q    <= sp_en;
    sp_we_q    <= sp_we;
    sp_port_q  <= sp_port;
    sp_addr_q  <= sp_addr;
    sp_wdata_q <= sp_wdata;
    if (sp_en_q && sp_we_q) begin
      est_memory[sp_port_q][sp_addr_q] <= sp_wdata_q;
    end else if (sp_en_q) begin
      est_dout <= est_memory[sp_port_q][sp_addr_q];
    end
    est_rdata <= est_dout;
  end

  assign sp_rdata = est_rdata;

  // ---------------------------------------------------------------
  // Interference estimator: four-word queue, one update per two cycles
  // ---------------------------------------------------------------
  int   nbr_fill;
  logic nbr_phase;
  int   nbr_index;
  int   header_index;

  assign nbr_ready = (nbr_fill < 4);
  assign nbr_busy  = (nbr_fill != 0);

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      nbr_fill  <= 0;
      nbr_phase <= 1'b0;
    end else begin
      nbr_phase <= !nbr_phase;
      nbr_fill  <= nbr_fill + ((nbr_valid && nbr_ready) ? 1 : 0)
                 - ((nbr_phase && nbr_fill != 0) ? 1 : 0);
    end

    if (rst_n && nbr_valid && nbr_ready) begin
      if (nbr_index >= neighbors.size()) begin
        fail("neighbor word beyond the expected ones");
      end else if (nbr_data != neighbors[nbr_index]) begin
        fail($sformatf("neighbor word %0d is %08h, expected %08h", nbr_index, nbr_data,
                       neighbors[nbr_index]));
      end
      nbr_index <= nbr_index + 1;
    end

    if (rst_n && hdr_valid) begin
      if (nbr_fill != 0) begin
        fail("header while the estimator is busy");
      end
      if (header_index >= header_s.size()) begin
        fail("header beyond the expected ones");
      end else if (hdr_s != 2'(header_s[header_index])
                   || hdr_half != 1'(header_half[header_index])) begin
        fail($sformatf("header %0d is s %0d half %0d", header_index, hdr_s, hdr_half));
      end
      header_index <= header_index + 1;
    end
  end

  // ---------------------------------------------------------------
  // Interpolator: reads the handed-over bank and stays busy
  // ---------------------------------------------------------------
  int   window_index;
  int   read_count;
  int   hold_count;
  logic read_valid [2];
  logic [7:0] read_addr [2];
  window_t current_window;

  always @(posedge clk) begin
    if (!rst_n) begin
      interp_busy <= 1'b0;
      iacc_en     <= 1'b0;
      read_count  <= 0;
      hold_count  <= 0;
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= iacc_en && !clear;
      read_addr[0]  <= iacc_addr;
      read_valid[1] <= read_valid[0] && !clear;
      read_addr[1]  <= read_addr[0];

      // A clear drops the window being read
      if (clear) begin
        interp_busy <= 1'b0;
        iacc_en     <= 1'b0;
        read_count  <= 0;
        hold_count  <= 0;
      end else if (win_done) begin
        if (interp_busy) begin
          fail("window handed over while the interpolator is busy");
        end
        if (window_index >= windows.size()) begin
          fail("window beyond the expected ones");
        end else begin
          current_window = windows[window_index];
          if (32'(win_num) != current_window.win || 32'(win_bank) != current_window.bank) begin
            fail($sformatf("window %0d bank %0d, expected %0d bank %0d", win_num, win_bank,
                           current_window.win, current_window.bank));
          end
        end
        window_index <= window_index + 1;
        interp_busy  <= 1'b1;
        read_count   <= 256;
        hold_count   <= interp_hold;
      end else if (read_count != 0) begin
        iacc_en    <= 1'b1;
        iacc_addr  <= 8'(256 - read_count);
        read_count <= read_count - 1;
      end else begin
        iacc_en <= 1'b0;
        if (hold_count != 0) begin
          hold_count <= hold_count - 1;
        end else if (!read_valid[0] && !read_valid[1]) begin
          interp_busy <= 1'b0;
        end
      end

      if (read_valid[1] && iacc_rdata != current_window.words[read_addr[1]]) begin
        fail($sformatf("window %0d word %02h is %012h, expected %012h", current_window.win,
                       read_addr[1], iacc_rdata, current_window.words[read_addr[1]]));
      end
    end
  end

  // ---------------------------------------------------------------
  // Mapper: reads the noise registers, then gives map_done
  // ---------------------------------------------------------------
  int        subframe_index;
  subframe_t mapped [$];
  int        map_count;
  int        map_prb;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      map_done      <= 1'b0;
      map_count     <= 0;
      map_prb       <= 0;
      noise_rd_half <= 1'b0;
      noise_rd_prb  <= 4'd0;
      mapped.delete();
    end else begin
      map_done <= 1'b0;

      if (sf_done) begin
        if (subframe_index >= subframes.size()) begin
          fail("subframe beyond the expected ones");
        end else begin
          subframe_t expected;
          expected = subframes[subframe_index];
          if (32'(sf_subframe) != expected.subframe || 32'(sf_half) != expected.half
              || 32'(sf_win_num) != expected.win || 32'(sf_use_cur) != expected.use_cur
              || 32'(sf_prev_ok) != expected.prev_ok) begin
            fail($sformatf("subframe fields %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d",
                           sf_subframe, sf_half, sf_win_num, sf_use_cur, sf_prev_ok,
                           expected.subframe, expected.half, expected.win, expected.use_cur,
                           expected.prev_ok));
          end
          mapped.push_back(expected);
        end
        subframe_index <= subframe_index + 1;
      end

      // The read port is combinational, so each value is checked in the
      // cycle after its address is set.
      if (mapped.size() != 0) begin
        if (map_count < map_delay) begin
          map_count <= map_count + 1;
        end else begin
          if (map_prb > 0 && 32'(noise_rd_data) != mapped[0].noise[map_prb-1]) begin
            fail($sformatf("subframe %0d noise %0d is %0d, expected %0d", mapped[0].subframe,
                           map_prb - 1, noise_rd_data, mapped[0].noise[map_prb-1]));
          end
          if (map_prb < 16) begin
            noise_rd_half <= 1'(mapped[0].half);
            noise_rd_prb  <= 4'(map_prb);
            map_prb       <= map_prb + 1;
          end else begin
            map_done  <= 1'b1;
            map_count <= 0;
            map_prb   <= 0;
            void'(mapped.pop_front());
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Loop bound: from the cycle in which the rotator's multiplier input
  // registers hold a symbol's last own element to the first cycle in
  // which they hold the next symbol's sine and cosine
  // ---------------------------------------------------------------
  int   step_index;
  int   last_own_cycle;
  int   last_own_symbol;
  logic measuring;
  logic phase_ready_previous;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase_ready_previous <= dut.phase_ready;

    if (!rst_n || clear) begin
      measuring <= 1'b0;
    end else begin
      if (dut.rotator_valid && dut.rotator_tag.index == 6'd63) begin
        if (measuring) begin
          fail("last own element before the previous step finished");
        end
        measuring       <= 1'b1;
        last_own_cycle  <= cycle;
        last_own_symbol <= (dut.rotator_tag.s == 2'd0) ? 0 : (dut.rotator_tag.s == 2'd1) ? 4
                         : (dut.rotator_tag.s == 2'd2) ? 7 : 11;
      end

      if (measuring && dut.phase_ready && !phase_ready_previous) begin
        measuring <= 1'b0;
        if (step_index >= steps.size()) begin
          fail("phase step beyond the expected ones");
        end else begin
          step_t expected;
          expected = steps[step_index];
          if (expected.symbol != last_own_symbol) begin
            fail($sformatf("step after symbol %0d, expected symbol %0d", last_own_symbol,
                           expected.symbol));
          end
          if (freq != expected.freq || 32'(dut.rotator_sin) != expected.sine
              || 32'(dut.rotator_cos) != expected.cosine) begin
            fail($sformatf("step after %0d: freq %06h sin %0d cos %0d, expected %06h %0d %0d",
                           last_own_symbol, freq, dut.rotator_sin, dut.rotator_cos, expected.freq,
                           expected.sine, expected.cosine));
          end
          if (last_own_symbol == 7 || last_own_symbol == 11) begin
            $display("LOOP_BOUND R=%0d symbol=%0d cycles=%0d", reps_r, last_own_symbol,
                     cycle - last_own_cycle);
            loop_count <= loop_count + 1;
            if (cycle - last_own_cycle > loop_max) begin
              loop_max <= cycle - last_own_cycle;
            end
          end
        end
        step_index <= step_index + 1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Drain time: header to the symbol's last element word
  // ---------------------------------------------------------------
  int header_cycle;
  int drain_case_max;

  always @(posedge clk) begin
    if (rst_n && !clear && (dut.take_header || dut.take_start)) begin
      header_cycle <= cycle;
    end
    if (rst_n && !clear && (dut.take_own || dut.take_nbr) && dut.words_left == 8'd1
        && header_cycle >= 0) begin
      if (cycle - header_cycle > drain_case_max) begin
        drain_case_max <= cycle - header_cycle;
      end
    end
  end

  // ---------------------------------------------------------------
  // Hold-offs seen: symbol-0 header behind two outstanding subframes,
  // hand-over behind a busy interpolator, window start behind both
  // ---------------------------------------------------------------
  int map_holds;
  int hand_holds;
  int start_holds;

  always @(posedge clk) begin
    if (rst_n && !clear) begin
      if (dut.word_valid && dut.word_header && int'(dut.state) == 2 && dut.fields_follow
          && dut.symbol_complete && dut.header_s == 2'd0 && dut.outstanding == 2'd2) begin
        map_holds <= map_holds + 1;
      end
      if (dut.win_pending && interp_busy) begin
        hand_holds <= hand_holds + 1;
      end
      if (dut.word_valid && dut.word_header && int'(dut.state) == 2 && dut.header_start
          && dut.win_pending) begin
        start_holds <= start_holds + 1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------
  task automatic drive_stream();
    int          fd;
    string       line;
    logic [31:0] word;
    int          value;

    fd = open_file("stream.txt");
    while ($fgets(line, fd) != 0) begin
      if (line.substr(0, 0) == "W") begin
        void'($sscanf(line, "W %h", word));
        while ($urandom_range(99) < 32'(gap_percent)) begin
          @(posedge clk);
        end
        in_valid <= 1'b1;
        in_data  <= word;
        do begin
          @(posedge clk);
        end while (!in_ready);
        in_valid <= 1'b0;
      end else if (line.substr(0, 0) == "G") begin
        void'($sscanf(line, "G %d", value));
        repeat (value) @(posedge clk);
      end else if (line.substr(0, 0) == "F") begin
        flush <= 1'b1;
        repeat (4) @(posedge clk);
        flush <= 1'b0;
      end
    end
    $fclose(fd);
  endtask

  task automatic run_case(string name);
    int wait_cycles;

    case_dir  = name;
    case_name = name;
    for (int position = 0; position < name.len(); position++) begin
      if (name.substr(position, position) == "/") begin
        case_name = name.substr(position + 1, name.len() - 1);
      end
    end
    load_case();

    rst_n          = 1'b0;
    rst_sync_n     = 1'b0;
    flush          = 1'b1;
    in_valid       = 1'b0;
    in_data        = 32'd0;
    step_index     = 0;
    window_index   = 0;
    subframe_index = 0;
    header_index   = 0;
    nbr_index      = 0;
    header_cycle   = -1;
    drain_case_max = 0;
    map_holds      = 0;
    hand_holds     = 0;
    start_holds    = 0;
    repeat (4) @(posedge clk);
    rst_n      <= 1'b1;
    rst_sync_n <= 1'b1;
    repeat (3) @(posedge clk);
    flush <= 1'b0;
    @(posedge clk);

    drive_stream();

    wait_cycles = 0;
    while ((step_index < steps.size() || window_index < windows.size()
            || subframe_index < subframes.size() || mapped.size() != 0 || interp_busy)
           && wait_cycles < TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (20) @(posedge clk);

    if (wait_cycles >= TIMEOUT) begin
      fail("time-out waiting for the expected events");
    end
    if (step_index != steps.size()) begin
      fail($sformatf("%0d of %0d phase steps seen", step_index, steps.size()));
    end
    if (window_index != windows.size()) begin
      fail($sformatf("%0d of %0d windows seen", window_index, windows.size()));
    end
    if (subframe_index != subframes.size()) begin
      fail($sformatf("%0d of %0d subframes seen", subframe_index, subframes.size()));
    end
    if (header_index != header_s.size()) begin
      fail($sformatf("%0d of %0d headers seen", header_index, header_s.size()));
    end
    if (nbr_index != neighbors.size()) begin
      fail($sformatf("%0d of %0d neighbor words seen", nbr_index, neighbors.size()));
    end
    if (32'(resync_count) != expect_resync) begin
      fail($sformatf("resync count %0d, expected %0d", resync_count, expect_resync));
    end
    if (freq != expect_freq) begin
      fail($sformatf("final frequency word %06h, expected %06h", freq, expect_freq));
    end
    if (expect_holds != 0 && (map_holds == 0 || hand_holds == 0 || start_holds == 0)) begin
      fail("a hold-off was not exercised");
    end

    $display("CASE %s R=%0d steps=%0d windows=%0d subframes=%0d headers=%0d neighbors=%0d",
             case_name, reps_r, step_index, window_index, subframe_index, header_index,
             nbr_index);
    $display("CASE %s drain cycles %0d", case_name, drain_case_max);
    $display("CASE %s hold cycles: symbol 0 %0d, hand-over %0d, window start %0d, errors %0d",
             case_name, map_holds, hand_holds, start_holds, errors);
    if (drain_case_max > drain_max) begin
      drain_max = drain_case_max;
    end
  endtask

  initial begin
    string cases;
    string name;
    int    start;

    errors     = 0;
    loop_max   = 0;
    loop_count = 0;
    drain_max  = 0;
    cycle      = 0;

    // A tighter limit is given only to see the check refuse the design
    if (!$value$plusargs("loop_limit=%d", loop_limit)) begin
      loop_limit = LOOP_LIMIT;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("ERROR no +cases=DIR[,DIR...]");
      $fatal(1);
    end

    start = 0;
    for (int position = 0; position <= cases.len(); position++) begin
      if (position == cases.len() || cases.substr(position, position) == ",") begin
        name = cases.substr(start, position - 1);
        run_case(name);
        start = position + 1;
      end
    end

    $display("DRAIN max=%0d limit=%0d %s", drain_max, DRAIN_LIMIT,
             (drain_max < DRAIN_LIMIT) ? "PASS" : "FAIL");
    $display("LOOP_BOUND max=%0d limit=%0d %s", loop_max, loop_limit,
             (loop_count > 0 && loop_max <= loop_limit) ? "PASS" : "FAIL");
    if (errors != 0 || loop_count == 0 || loop_max > loop_limit || drain_max >= DRAIN_LIMIT) begin
      $display("COMBINER FAIL errors=%0d", errors);
      $fatal(1);
    end
    $display("COMBINER PASS");
    $finish;
  end

endmodule
