// ------------------------------------------------------------------
// rlm_tb.sv
// Self-checking top-level testbench of rlm
// ------------------------------------------------------------------

module rlm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------
  localparam real RX_PERIOD   = 16.276;
  localparam real APB_PERIOD  = 25.0;
  localparam real SCAN_PERIOD = 40.0;

  // Inputs change this long after the rising edge, clear of the
  // zero-delay clock paths through the clock controllers.
  localparam real DRIVE_SKEW = 1.0;

  localparam int RX  = 0;
  localparam int DSP = 1;
  localparam int APB = 2;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_CELL          = 12'h010;
  localparam logic [11:0] ADDR_NEIGHBOR      = 12'h014;
  localparam logic [11:0] ADDR_WINDOW        = 12'h018;
  localparam logic [11:0] ADDR_EESM          = 12'h01C;
  localparam logic [11:0] ADDR_THRESH        = 12'h020;
  localparam logic [11:0] ADDR_INTERP_CYCLES = 12'h040;
  localparam logic [11:0] ADDR_RESYNC_COUNT  = 12'h048;
  localparam logic [11:0] ADDR_RECORD_COUNT  = 12'h04C;
  localparam logic [11:0] ADDR_SHORT_COUNT   = 12'h050;
  localparam logic [11:0] ADDR_STRAY_COUNT   = 12'h054;
  localparam logic [11:0] ADDR_GEN           = 12'h058;
  localparam logic [11:0] ADDR_TBL_ADDR      = 12'h100;
  localparam logic [11:0] ADDR_TBL_DATA      = 12'h104;
  localparam logic [31:0] ID_VALUE           = 32'h524C_4D01;

  // Limits
  localparam int  TAIL_ALLOWANCE    = 3;
  localparam int  HEAD_ALLOWANCE    = 3;
  localparam int  APB_WAIT_LIMIT    = 4096;
  localparam int  RESUME_LIMIT      = 256;
  localparam int  BIST_START_LIMIT  = 64;
  localparam int  BIST_PULSE        = 4;
  localparam int  BIST_DONE_LIMIT   = 150_000;
  localparam int  STATUS_POLLS      = 1000;
  localparam real DRAIN_NS          = 50_000.0;
  localparam real RECORD_WAIT_NS    = 500_000.0;
  localparam real TEST_MODES_NS     = 200_000.0;
  localparam int  STOP_CYCLES       = 512;
  localparam int  REFILL_LIMIT      = 2048;
  localparam int  EDGE_SEARCH_LIMIT = 64;

  // ---------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------
  logic        dsp_clk         = 1'b0;
  logic        rx_clk          = 1'b0;
  logic        apb_clk         = 1'b0;
  logic        scan_clk        = 1'b0;
  logic        rst_dsp_n       = 1'b1;
  logic        rst_rx_n        = 1'b1;
  logic        rst_apb_n       = 1'b1;
  logic        elem_valid      = 1'b0;
  logic        elem_ready;
  logic [31:0] elem_data       = '0;
  logic [7:0]  elem_symbol     = '0;
  logic [7:0]  elem_subcarrier = '0;
  logic        ind_valid;
  logic        ind_ready       = 1'b0;
  logic [63:0] ind_data;
  logic        apb_psel        = 1'b0;
  logic        apb_penable     = 1'b0;
  logic        apb_pwrite      = 1'b0;
  logic [11:0] apb_paddr       = '0;
  logic [31:0] apb_pwdata      = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_se         = 1'b0;
  logic [7:0]  scan_si         = '0;
  logic [7:0]  scan_so;
  logic        test_mode       = 1'b0;
  logic        test_occ_sel    = 1'b0;
  logic        test_occ_done;
  logic        bist_start      = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  rlm dut (
    .elem_valid      (elem_valid),
    .elem_ready      (elem_ready),
    .elem_data       (elem_data),
    .elem_symbol     (elem_symbol),
    .elem_subcarrier (elem_subcarrier),
    .ind_valid       (ind_valid),
    .ind_ready       (ind_ready),
    .ind_data        (ind_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .dsp_clk         (dsp_clk),
    .rx_clk          (rx_clk),
    .apb_clk         (apb_clk),
    .scan_clk        (scan_clk),
    .rst_dsp_n       (rst_dsp_n),
    .rst_rx_n        (rst_rx_n),
    .rst_apb_n       (rst_apb_n),
    .scan_se         (scan_se),
    .scan_si         (scan_si),
    .scan_so         (scan_so),
    .test_mode       (test_mode),
    .test_occ_sel    (test_occ_sel),
    .test_occ_done   (test_occ_done),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  real dsp_period      = 8.695;
  real dsp_high        = 4.347;
  real flush_allowance = 0.0;
  real dsp_rise        = -1.0;
  real rx_rise         = -1.0;
  real apb_rise        = -1.0;

  // rx_period takes effect at the next rising edge, and rx_cycle holds
  // the period of the cycle that began at rx_rise.
  real    rx_period = RX_PERIOD;
  real    rx_cycle  = RX_PERIOD;
  longint rx_edges  = 0;

  // Different start phases, and periods that drift against each other
  initial begin
    #0.9;
    forever begin
      dsp_clk  = 1'b1;
      dsp_rise = $realtime;
      #(dsp_high);
      dsp_clk = 1'b0;
      #(dsp_period - dsp_high);
    end
  end

  initial begin
    #3.1;
    forever begin
      rx_cycle = rx_period;
      rx_clk   = 1'b1;
      rx_rise  = $realtime;
      rx_edges++;
      #(rx_cycle / 2.0);
      rx_clk = 1'b0;
      #(rx_cycle / 2.0);
    end
  end

  initial begin
    #5.7;
    forever begin
      apb_clk  = 1'b1;
      apb_rise = $realtime;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  task automatic rx_step();
    @(posedge rx_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic dsp_step();
    @(posedge dsp_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic apb_step();
    @(posedge apb_clk);
    #(DRIVE_SKEW);
  endtask

  function automatic bit at_drive_point(input real rise);
    real offset;
    offset = $realtime - rise - DRIVE_SKEW;
    return offset > -0.0005 && offset < 0.0005;
  endfunction

  task automatic align_rx();
    if (!at_drive_point(rx_rise)) rx_step();
  endtask

  task automatic align_apb();
    if (!at_drive_point(apb_rise)) apb_step();
  endtask

  // ---------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------
  bit    failed       = 1'b0;
  int    current_line = 0;
  string current_text = "initial reset";

  // The failing process stops here, since Verilator completes the time
  // step after $finish.
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (commands.txt line %0d: %s, at %0.3f ns)",
               reason, current_line, current_text, $realtime);
      $finish;
    end
    forever #1000.0;
  endtask

  // ---------------------------------------------------------------
  // Scenario files
  // ---------------------------------------------------------------
  typedef enum int {
    CMD_CFG,
    CMD_TABLES,
    CMD_TABLES_CHECK,
    CMD_ELEMENTS,
    CMD_GAP,
    CMD_RX_PERIOD,
    CMD_RESET,
    CMD_APPLY_RESET,
    CMD_RESET_WRITE,
    CMD_APPLY_WRITE,
    CMD_IND_READY,
    CMD_MBIST,
    CMD_MBIST_RESET,
    CMD_APB_READ,
    CMD_APB_ERR,
    CMD_APB_WRITE,
    CMD_WAIT_RECORDS,
    CMD_SEGMENT,
    CMD_RESYNC,
    CMD_BIST_START,
    CMD_DSP_PULSE,
    CMD_SHORT_COUNT,
    CMD_TABLE_READ,
    CMD_TABLE_WRITE_RESET,
    CMD_TABLE_WAIT_RESET,
    CMD_END
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    int            line;
    string         text;
    longint        arg [12];
  } command_t;

  string       test_name = "";
  string       case_dir  = "";
  command_t    commands [$];
  logic [47:0] element_list [$];
  logic [63:0] expected [$];
  int          segment_first [$];
  int          segment_size [$];
  logic [31:0] coef_list [$];
  logic [15:0] bler_list [$];
  logic [63:0] hex_values [$];
  int          hex_segments [$];
  string       words [$];

  // Words of a line, up to a '#' comment
  function automatic void split_line(input string line);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character;
      bit  blank;
      character = (i < line.len()) ? line.getc(i) : 8'h20;
      if (character == "#") begin
        character = 8'h20;
        i         = line.len();
      end
      blank = character == " " || character == "\t" || character == "\n" || character == "\r";
      if (!blank && start < 0) begin
        start = i;
      end else if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  // Decimal, or hexadecimal with a 0x prefix
  function automatic bit parse_number(input string word, input bit hex_only, output longint value);
    int  first;
    bit  hex;
    value = 0;
    hex   = hex_only;
    first = 0;
    if (!hex_only && word.len() > 2 && word.getc(0) == "0" && (word.getc(1) == "x" || word.getc(1) == "X")) begin
      hex   = 1'b1;
      first = 2;
    end
    if (word.len() <= first || word.len() - first > 16) return 1'b0;
    for (int i = first; i < word.len(); i++) begin
      byte    character;
      longint digit;
      character = word.getc(i);
      if (character >= "0" && character <= "9") begin
        digit = longint'(character - "0");
      end else if (hex && character >= "a" && character <= "f") begin
        digit = longint'(character - "a" + 10);
      end else if (hex && character >= "A" && character <= "F") begin
        digit = longint'(character - "A" + 10);
      end else begin
        return 1'b0;
      end
      value = hex ? (value << 4) | digit : value * 10 + digit;
    end
    return 1'b1;
  endfunction

  task automatic add_command(input int line_number);
    command_t command;
    int       count;
    longint   value;
    command.line = line_number;
    command.text = words[0];
    for (int i = 1; i < words.size(); i++) command.text = {command.text, " ", words[i]};
    for (int i = 0; i < 12; i++) command.arg[i] = 0;

    case (words[0])
      "cfg":          begin command.kind = CMD_CFG;          count = 12; end
      "tables":       begin command.kind = CMD_TABLES;       count = 0;  end
      "tables_check": begin command.kind = CMD_TABLES_CHECK; count = 0;  end
      "elements":     begin command.kind = CMD_ELEMENTS;     count = 2;  end
      "gap":          begin command.kind = CMD_GAP;          count = 1;  end
      "rx_period":    begin command.kind = CMD_RX_PERIOD;    count = 1;  end
      "reset":        begin command.kind = CMD_RESET;        count = 2;  end
      "apply_reset":  begin command.kind = CMD_APPLY_RESET;  count = 2;  end
      "reset_write":  begin command.kind = CMD_RESET_WRITE;  count = 3;  end
      "apply_write":  begin command.kind = CMD_APPLY_WRITE;  count = 3;  end
      "ind_ready":    begin command.kind = CMD_IND_READY;    count = 1;  end
      "mbist":        begin command.kind = CMD_MBIST;        count = 0;  end
      "mbist_reset":  begin command.kind = CMD_MBIST_RESET;  count = 2;  end
      "apb_read":     begin command.kind = CMD_APB_READ;     count = 3;  end
      "apb_err":      begin command.kind = CMD_APB_ERR;      count = 3;  end
      "apb_write":    begin command.kind = CMD_APB_WRITE;    count = 2;  end
      "wait_records": begin command.kind = CMD_WAIT_RECORDS; count = 1;  end
      "segment":      begin command.kind = CMD_SEGMENT;      count = 0;  end
      "resync":       begin command.kind = CMD_RESYNC;       count = 0;  end
      "bist_start":   begin command.kind = CMD_BIST_START;   count = 1;  end
      "dsp_pulse":    begin command.kind = CMD_DSP_PULSE;    count = 1;  end
      "short_count":  begin command.kind = CMD_SHORT_COUNT;  count = 1;  end
      "table_read":   begin command.kind = CMD_TABLE_READ;   count = 3;  end
      "table_write_reset": begin command.kind = CMD_TABLE_WRITE_RESET; count = 4; end
      "table_wait_reset":  begin command.kind = CMD_TABLE_WAIT_RESET;  count = 6; end
      "end":          begin command.kind = CMD_END;          count = 0;  end
      default: begin
        fail($sformatf("commands.txt line %0d: unknown command '%s'", line_number, words[0]));
        count = 0;
      end
    endcase
    if (command.kind == CMD_IND_READY && words.size() == 3) count = 2;
    if (words.size() != count + 1) begin
      fail($sformatf("commands.txt line %0d: wrong number of arguments to '%s'", line_number, words[0]));
    end

    for (int i = 0; i < count; i++) begin
      if (command.kind == CMD_RESET && i == 0) begin
        case (words[1])
          "rx":    command.arg[0] = RX;
          "dsp":   command.arg[0] = DSP;
          "apb":   command.arg[0] = APB;
          default: fail($sformatf("commands.txt line %0d: unknown reset domain '%s'", line_number, words[1]));
        endcase
      end else if (parse_number(words[i + 1], 1'b0, value)) begin
        command.arg[i] = value;
      end else begin
        fail($sformatf("commands.txt line %0d: '%s' is not a number", line_number, words[i + 1]));
      end
    end
    commands.push_back(command);
  endtask

  task automatic read_commands();
    int    file;
    int    line_number;
    string line;
    file = $fopen({case_dir, "commands.txt"}, "r");
    if (file == 0) fail({"cannot open ", case_dir, "commands.txt"});
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split_line(line);
      if (words.size() > 0) add_command(line_number);
    end
    $fclose(file);
    if (commands.size() == 0 || commands[commands.size() - 1].kind != CMD_END) begin
      fail("commands.txt does not finish with 'end'");
    end
  endtask

  // One hex word a line. Lines from '//' on are comments, except that
  // '// segment K' starts segment K in records.hex.
  task automatic read_hex(input string name, input int bits, input bit segments);
    int     file;
    int     line_number;
    string  line;
    longint value;
    longint number;
    hex_values.delete();
    hex_segments.delete();
    file = $fopen({case_dir, name}, "r");
    if (file == 0) fail({"cannot open ", case_dir, name});
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split_line(line);
      if (words.size() == 0) continue;
      if (words[0].len() >= 2 && words[0].substr(0, 1) == "//") begin
        if (segments && words.size() == 3 && words[0] == "//" && words[1] == "segment") begin
          if (!parse_number(words[2], 1'b0, number) || number != hex_segments.size()) begin
            fail($sformatf("%s line %0d: segment %0d expected", name, line_number, hex_segments.size()));
          end
          hex_segments.push_back(hex_values.size());
        end
        continue;
      end
      if (words.size() != 1 || words[0].len() > bits / 4 || !parse_number(words[0], 1'b1, value)) begin
        fail($sformatf("%s line %0d: not a %0d-bit hex word", name, line_number, bits));
      end
      if (segments && hex_segments.size() == 0) begin
        fail($sformatf("%s line %0d: record ahead of '// segment 0'", name, line_number));
      end
      hex_values.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic read_case();
    bit uses_elements;
    bit uses_tables;
    case_dir = {"tests/cases/", test_name, "/"};
    read_commands();

    uses_elements = 1'b0;
    uses_tables   = 1'b0;
    foreach (commands[i]) begin
      if (commands[i].kind == CMD_ELEMENTS) uses_elements = 1'b1;
      if (commands[i].kind inside {CMD_TABLES, CMD_TABLES_CHECK, CMD_TABLE_READ, CMD_TABLE_WRITE_RESET,
                                   CMD_TABLE_WAIT_RESET}) begin
        uses_tables = 1'b1;
      end
    end

    if (uses_elements) begin
      read_hex("elements.hex", 48, 1'b0);
      foreach (hex_values[i]) element_list.push_back(hex_values[i][47:0]);
    end

    read_hex("records.hex", 64, 1'b1);
    foreach (hex_values[i]) expected.push_back(hex_values[i]);
    if (hex_segments.size() == 0) hex_segments.push_back(0);
    foreach (hex_segments[i]) begin
      segment_first.push_back(hex_segments[i]);
      segment_size.push_back((i + 1 < hex_segments.size() ? hex_segments[i + 1] : expected.size()) - hex_segments[i]);
    end

    if (uses_tables) begin
      read_hex("coef.hex", 32, 1'b0);
      if (hex_values.size() != 256) fail($sformatf("coef.hex has %0d words, not 256", hex_values.size()));
      foreach (hex_values[i]) coef_list.push_back(hex_values[i][31:0]);
      read_hex("bler.hex", 16, 1'b0);
      if (hex_values.size() != 256) fail($sformatf("bler.hex has %0d words, not 256", hex_values.size()));
      foreach (hex_values[i]) bler_list.push_back(hex_values[i][15:0]);
    end
  endtask

  // Field ranges, and a time limit from the scenario's length
  function automatic bit fits(input longint value, input int bits);
    return value >= 0 && value < (longint'(1) << bits);
  endfunction

  function automatic bit staged_address(input longint address);
    return address inside {ADDR_CELL, ADDR_NEIGHBOR, ADDR_WINDOW, ADDR_EESM, ADDR_THRESH};
  endfunction

  real watchdog_ns = 0.0;

  task automatic check_case();
    real  limit;
    real  period;
    logic level;
    limit  = 300_000.0;
    period = RX_PERIOD;
    level  = 1'b0;
    foreach (commands[i]) begin
      command_t command;
      bit       good;
      command = commands[i];
      good    = 1'b1;
      case (command.kind)
        CMD_CFG: begin
          good = fits(command.arg[0], 9) && fits(command.arg[1], 8) && fits(command.arg[2], 9)
              && fits(command.arg[3], 1) && fits(command.arg[4], 9) && fits(command.arg[5], 1)
              && fits(command.arg[6], 8) && fits(command.arg[7], 7) && fits(command.arg[8], 16)
              && fits(command.arg[9], 16) && fits(command.arg[10], 16) && fits(command.arg[11], 16);
          limit += 100_000.0;
        end
        CMD_TABLES, CMD_TABLES_CHECK: begin
          limit += 2_000_000.0;
        end
        CMD_ELEMENTS: begin
          good = command.arg[0] >= 0 && command.arg[1] >= 0 && command.arg[0] + command.arg[1] <= element_list.size();
          limit += 4.0 * period * command.arg[1];
        end
        CMD_GAP: begin
          good = fits(command.arg[0], 31);
          limit += period * command.arg[0];
        end
        CMD_RX_PERIOD: begin
          good   = command.arg[0] == 0 || (command.arg[0] >= RX_PERIOD && fits(command.arg[0], 10));
          period = command.arg[0] == 0 ? RX_PERIOD : real'(command.arg[0]);
          limit += 2.0 * period;
        end
        CMD_RESET: begin
          good = command.arg[1] >= 1 && fits(command.arg[1], 20);
          limit += 100_000.0 + APB_PERIOD * command.arg[1];
        end
        CMD_APPLY_RESET: begin
          good = command.arg[0] >= 1 && fits(command.arg[0], 10) && command.arg[1] >= DRIVE_SKEW
              && fits(command.arg[1], 10);
          limit += 100_000.0 + period * EDGE_SEARCH_LIMIT;
        end
        CMD_RESET_WRITE: begin
          good = command.arg[0] >= 1 && fits(command.arg[0], 10) && staged_address(command.arg[1])
              && fits(command.arg[2], 32);
          limit += 100_000.0 + command.arg[0];
        end
        CMD_APPLY_WRITE: begin
          good = command.arg[0] >= 2 && fits(command.arg[0], 12) && staged_address(command.arg[1])
              && fits(command.arg[2], 32);
          limit += 100_000.0 + 2.0 * APB_PERIOD * command.arg[0];
        end
        CMD_IND_READY: begin
          good = command.arg[0] >= 0 && command.arg[0] <= 2 && fits(command.arg[1], 31);
          limit += dsp_period * command.arg[1];
        end
        CMD_MBIST: begin
          good = !level;
          limit += 2_000_000.0;
        end
        CMD_MBIST_RESET: begin
          good = !level && command.arg[0] >= BIST_PULSE && fits(command.arg[0], 20)
              && command.arg[1] >= 1 && fits(command.arg[1], 20);
          limit += 100_000.0 + dsp_period * (command.arg[0] + command.arg[1]);
        end
        CMD_BIST_START: begin
          good  = fits(command.arg[0], 1) && command.arg[0] != level;
          level = command.arg[0][0];
          limit += level && i > 0 ? 2_000_000.0 : 100_000.0;
        end
        CMD_DSP_PULSE: begin
          good = command.arg[0] >= 1 && fits(command.arg[0], 20);
          limit += 100_000.0 + dsp_period * command.arg[0];
        end
        CMD_SHORT_COUNT: begin
          good = fits(command.arg[0], 16);
          limit += 100_000.0;
        end
        CMD_TABLE_READ: begin
          good = fits(command.arg[0], 1) && fits(command.arg[1], 8) && command.arg[2] >= 1 && fits(command.arg[2], 20);
          limit += 100_000.0 + dsp_period * command.arg[2];
        end
        CMD_TABLE_WRITE_RESET: begin
          good = command.arg[0] >= 1 && command.arg[2] >= command.arg[1] && fits(command.arg[2], 10)
              && command.arg[0] + command.arg[2] - command.arg[1] <= 255
              && command.arg[3] >= 1 && fits(command.arg[3], 10);
          limit += 2_000_000.0 + 100_000.0 * (command.arg[2] - command.arg[1] + 1);
        end
        CMD_TABLE_WAIT_RESET: begin
          good = fits(command.arg[0], 8) && command.arg[1] >= 1 && fits(command.arg[1], 20)
              && command.arg[2] >= 1 && fits(command.arg[2], 10) && fits(command.arg[3], 9) && fits(command.arg[4], 1)
              && (command.arg[4] == 0 || command.arg[3][8]) && command.arg[5] >= 1 && fits(command.arg[5], 20);
          limit += 200_000.0 + dsp_period * command.arg[5];
        end
        CMD_APB_READ: begin
          good = fits(command.arg[0], 12) && fits(command.arg[1], 32) && fits(command.arg[2], 32);
          limit += 100_000.0;
        end
        CMD_APB_ERR: begin
          good = fits(command.arg[0], 12) && fits(command.arg[1], 1) && fits(command.arg[2], 32);
          limit += 100_000.0;
        end
        CMD_APB_WRITE: begin
          good = fits(command.arg[0], 12) && fits(command.arg[1], 32);
          limit += 100_000.0;
        end
        CMD_WAIT_RECORDS: begin
          good = fits(command.arg[0], 20);
          limit += RECORD_WAIT_NS;
        end
        CMD_END: begin
          limit += RECORD_WAIT_NS + DRAIN_NS + 100_000.0;
        end
        default: begin
        end
      endcase
      if (!good) fail($sformatf("commands.txt line %0d: argument out of range in '%s'", command.line, command.text));
    end
    watchdog_ns = limit;
  endtask

  // ---------------------------------------------------------------
  // APB3 master
  // ---------------------------------------------------------------
  // With limit_ns, an access that has not ended that long after its
  // setup phase began fails with the text late.
  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error,
                              input real limit_ns, input string late, output real waited_ns);
    int    waited;
    bit    done;
    real   start;
    string kind;
    kind = "read";
    if (write) kind = "write";
    align_apb();
    start = $realtime;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? write_data : 32'h0;
    apb_step();
    apb_penable <= 1'b1;

    waited = 0;
    done   = 1'b0;
    while (!done) begin
      @(negedge apb_clk);
      waited_ns = $realtime - start;
      if (apb_pready) begin
        done      = 1'b1;
        read_data = apb_prdata;
        error     = apb_pslverr;
      end else begin
        waited++;
        if (limit_ns > 0.0 && waited_ns > limit_ns) fail(late);
        if (waited > APB_WAIT_LIMIT) begin
          fail($sformatf("APB %s of 0x%03h not ended after %0d wait states", kind, address, APB_WAIT_LIMIT));
        end
      end
      apb_step();
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // A table read in the background holds the bus until it ends
  bit table_read_busy = 1'b0;

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    real waited_ns;
    while (table_read_busy) @(posedge apb_clk);
    apb_transfer(address, write, write_data, read_data, error, 0.0, "", waited_ns);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb_access(address, 1'b1, data, ignored, error);
    if (error) fail($sformatf("APB write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(address, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("APB read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != value) begin
      fail($sformatf("APB read of 0x%03h: 0x%08h under mask 0x%08h, expected 0x%08h", address, data & mask, mask, value));
    end
  endtask

  task automatic apb_expect_error(input logic [11:0] address, input bit write, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    string       kind;
    kind = "read";
    if (write) kind = "write";
    apb_access(address, write, data, read_data, error);
    if (!error) fail($sformatf("APB %s of 0x%03h ended without PSLVERR", kind, address));
    if (!write && read_data != 32'h0) fail($sformatf("APB read of 0x%03h with PSLVERR returned 0x%08h, not zero", address, read_data));
  endtask

  // Register file access in the first apb_clk cycle after a reset ends
  task automatic check_first_access(input string what);
    logic [31:0] data;
    bit          error;
    apb_access(ADDR_ID, 1'b0, 32'h0, data, error);
    if (error) fail({"ID read after ", what, " ended with PSLVERR"});
    if (data != ID_VALUE) fail($sformatf("ID read after %s returned 0x%08h", what, data));
  endtask

  // ---------------------------------------------------------------
  // Element source
  // ---------------------------------------------------------------
  bit     count_stalls  = 1'b0;
  longint stall_cycles  = 0;
  bit     released      = 1'b0;
  bit     tables_loaded = 1'b0;

  int presented_index = 0;

  task automatic present(input int index);
    presented_index = index;
    elem_valid      <= 1'b1;
    elem_symbol     <= element_list[index][47:40];
    elem_subcarrier <= element_list[index][39:32];
    elem_data       <= element_list[index][31:0];
  endtask

  real    last_take      = 0.0;
  longint last_take_edge = 0;

  task automatic take_next(input int command);
    last_take      = rx_rise;
    last_take_edge = rx_edges;
    commands[command].arg[0] = commands[command].arg[0] + 1;
    commands[command].arg[1] = commands[command].arg[1] - 1;
  endtask

  // Each element is held until elem_ready takes it
  task automatic run_elements(input int command);
    bit taken;
    align_rx();
    while (commands[command].arg[1] > 0) begin
      present(int'(commands[command].arg[0]));
      @(negedge rx_clk);
      taken = elem_ready;
      if (!taken && count_stalls) stall_cycles++;
      rx_step();
      if (taken) take_next(command);
    end
    elem_valid <= 1'b0;
  endtask

  // Keeps the stream of a later elements command going across a reset
  // or memory test, until one element is taken after it ends. STATUS
  // cannot be read while the apb domain is in reset, so there an element
  // held back with bist_start high waits for a bist_done, which the
  // memory test monitor reports.
  task automatic run_across(input int command, input string what);
    bit taken;
    bit after;
    int waited;
    align_rx();
    waited = 0;
    forever begin
      if (commands[command].arg[1] == 0) begin
        fail($sformatf("no element left in line %0d to present after %s", commands[command].line, what));
      end
      present(int'(commands[command].arg[0]));
      @(negedge rx_clk);
      taken = elem_ready;
      after = released;
      if (after && !taken) waited++;
      if (waited > RESUME_LIMIT && !(bist_start && !bist_expected && !rst_apb_n && waited <= RESUME_LIMIT + BIST_DONE_LIMIT)) begin
        fail($sformatf("element after %s not taken within %0d rx_clk cycles", what, RESUME_LIMIT));
      end
      rx_step();
      if (taken) begin
        take_next(command);
        if (after) break;
      end
    end
    elem_valid <= 1'b0;
  endtask

  function automatic int next_elements(input int from);
    for (int i = from + 1; i < commands.size(); i++) begin
      if (commands[i].kind == CMD_ELEMENTS && commands[i].arg[1] > 0) return i;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------
  // Record matching
  // ---------------------------------------------------------------
  int     current_segment = 0;
  int     open_tail       = -1;
  int     segment_pos [$];
  int     segment_received [$];
  int     segment_allowance [$];
  longint sequence_count  = 0;
  longint records_total   = 0;

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (valid %0d in %0d out %0d subframe %0d window %0d bler %0d sinr %0d gen %0d sequence %0d)",
                     record, record[63], record[62], record[61], record[59:56], record[55:48], record[47:32],
                     $signed(record[31:16]), record[15:12], record[11:0]);
  endfunction

  task automatic close_segment(input int segment);
    int missing;
    missing = segment_size[segment] - segment_pos[segment];
    if (missing > segment_allowance[segment]) begin
      fail($sformatf("segment %0d: %0d records at its end not received (at most %0d may be), first %s",
                     segment, missing, segment_allowance[segment],
                     record_text(expected[segment_first[segment] + segment_pos[segment]])));
    end
    if (missing > 0) $display("NOTE segment %0d: %0d records in flight at its end not received", segment, missing);
  endtask

  task automatic open_segment(input int allowance);
    if (open_tail >= 0) close_segment(open_tail);
    segment_allowance[current_segment] = allowance;
    open_tail = current_segment;
    current_segment++;
    if (current_segment >= segment_size.size()) begin
      fail($sformatf("records.hex has %0d segments, the commands open segment %0d", segment_size.size(), current_segment));
    end
  endtask

  task automatic receive_record(input logic [63:0] record);
    logic [63:0] value;
    int          segment;
    int          found;

    if (record[11:0] != sequence_count[11:0]) begin
      fail($sformatf("sequence %0d, expected %0d, in %s", record[11:0], sequence_count[11:0], record_text(record)));
    end
    sequence_count++;
    records_total++;
    value = {record[63:12], 12'h000};

    // The first record after a boundary may still be the previous segment's
    if (open_tail >= 0) begin
      segment   = open_tail;
      open_tail = -1;
      if (segment_pos[segment] < segment_size[segment]
          && value == expected[segment_first[segment] + segment_pos[segment]]) begin
        segment_pos[segment]++;
        segment_received[segment]++;
        close_segment(segment);
        return;
      end
      close_segment(segment);
    end

    segment = current_segment;
    if (segment_received[segment] == 0) begin
      found = -1;
      for (int i = 0; i <= HEAD_ALLOWANCE && i < segment_size[segment]; i++) begin
        if (found < 0 && value == expected[segment_first[segment] + i]) found = i;
      end
      if (found < 0) begin
        fail($sformatf("segment %0d record 0: received %s, expected %s", segment, record_text(record),
                       segment_size[segment] > 0 ? record_text(expected[segment_first[segment]]) : "none"));
      end
      if (found > 0) $display("NOTE segment %0d: first %0d records not received", segment, found);
      segment_pos[segment] = found;
    end else if (segment_pos[segment] >= segment_size[segment]) begin
      fail($sformatf("segment %0d: record %s beyond its %0d expected", segment, record_text(record), segment_size[segment]));
    end else if (value != expected[segment_first[segment] + segment_pos[segment]]) begin
      fail($sformatf("segment %0d record %0d: received %s, expected %s", segment, segment_pos[segment],
                     record_text(record), record_text(expected[segment_first[segment] + segment_pos[segment]])));
    end
    segment_pos[segment]++;
    segment_received[segment]++;
  endtask

  // Records come only from elements already taken, so a wait is bounded
  task automatic wait_records(input longint count, input bit whole_segment);
    real deadline;
    deadline = $realtime + RECORD_WAIT_NS;
    while (whole_segment ? segment_pos[current_segment] < segment_size[current_segment]
                         : segment_received[current_segment] < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("segment %0d: %0d of %0d records received after %0.0f us, next expected %s", current_segment,
                       segment_received[current_segment], whole_segment ? segment_size[current_segment] : count,
                       RECORD_WAIT_NS / 1000.0, segment_pos[current_segment] < segment_size[current_segment]
                       ? record_text(expected[segment_first[current_segment] + segment_pos[current_segment]]) : "none"));
      end
      @(negedge dsp_clk);
    end
  endtask

  // ---------------------------------------------------------------
  // Indication sink
  // ---------------------------------------------------------------
  int          ready_pattern  = 1;
  bit          collecting     = 1'b0;
  bit          checks_armed   = 1'b0;
  bit          record_waiting = 1'b0;
  logic [63:0] waiting_data   = '0;

  always @(posedge dsp_clk) begin
    #(DRIVE_SKEW);
    case (ready_pattern)
      0:       ind_ready <= 1'b0;
      1:       ind_ready <= 1'b1;
      default: ind_ready <= 1'($urandom_range(0, 1));
    endcase
  end

  always @(negedge dsp_clk) begin
    if (!rst_dsp_n) begin
      if (checks_armed && ind_valid) fail("ind_valid high while the dsp domain is in reset");
      sequence_count = 0;
      record_waiting = 1'b0;
    end else if (collecting) begin
      if (record_waiting && !(ind_valid && ind_data == waiting_data)) begin
        fail($sformatf("record %s withdrawn or changed before it was taken", record_text(waiting_data)));
      end
      record_waiting = 1'b0;
      if (ind_valid && ind_ready) begin
        receive_record(ind_data);
      end else if (ind_valid) begin
        record_waiting = 1'b1;
        waiting_data   = ind_data;
      end
    end
  end

  // ---------------------------------------------------------------
  // Input stop while ind_ready is held low
  // ---------------------------------------------------------------
  // Only a full buffer behind a stopped mapper holds an element at the
  // port for STOP_CYCLES. Nothing drains until ind_ready rises again.
  //
  // With record S waiting at the port and S + 1 in the mapper, the
  // combiner holds off subframe S + 4 at its symbol-0 header. That
  // symbol writes at most 199 words (header, six configuration words,
  // 192 element words) and symbols 1 to 3 write none, so the 256-word
  // buffer cannot be full before symbol 4 has written its header and 56
  // more words, at most three an element.
  localparam int HELD_SYMBOL4_ELEMENTS = 19;

  bit     stop_required = 1'b0;
  bit     input_stopped = 1'b0;
  int     stall_run     = 0;
  int     refill_wait   = 0;
  longint hold_taken    = 0;
  int     hold_first    = 0;

  task automatic check_stop_point(input logic [3:0] waiting_subframe);
    logic [7:0] held_tag;
    int         first;
    held_tag = {4'((waiting_subframe + 4'd4) % 4'd10), 4'd4};
    first    = -1;
    for (int i = hold_first; i <= presented_index && first < 0; i++) begin
      if (element_list[i][47:40] == held_tag) first = i;
    end
    if (first < 0 || presented_index < first + HELD_SYMBOL4_ELEMENTS) begin
      fail($sformatf("input stopped at element %0d (tag 0x%02h) with the record of subframe %0d waiting, before the buffer could be full",
                     presented_index, element_list[presented_index][47:40], waiting_subframe));
    end
  endtask

  always @(negedge rx_clk) begin
    int stopped_for;
    stopped_for = stall_run;
    if (elem_valid && !elem_ready && rst_rx_n && rst_dsp_n) stall_run++;
    else stall_run = 0;

    if (ready_pattern == 0) begin
      if (elem_valid && elem_ready) begin
        if (input_stopped) fail("element taken while ind_ready was held low after the input had stopped");
        hold_taken++;
      end
      if (stall_run == STOP_CYCLES && !input_stopped) begin
        if (!ind_valid) fail("input stopped while ind_ready was held low, with no record offered");
        check_stop_point(ind_data[59:56]);
        input_stopped = 1'b1;
        $display("NOTE input stopped after %0d elements of the ind_ready hold, at element %0d (tag 0x%02h, subcarrier %0d), record of subframe %0d waiting",
                 hold_taken, presented_index, element_list[presented_index][47:40],
                 element_list[presented_index][39:32], ind_data[59:56]);
      end
    end else if (input_stopped) begin
      if (elem_valid && elem_ready) begin
        $display("NOTE input stopped for %0d rx_clk cycles, resumed %0d after the ind_ready hold",
                 stopped_for, refill_wait);
        input_stopped = 1'b0;
        refill_wait   = 0;
      end else if (refill_wait++ > REFILL_LIMIT) begin
        fail($sformatf("element not taken within %0d rx_clk cycles after the ind_ready hold", REFILL_LIMIT));
      end
    end
  end

  // ---------------------------------------------------------------
  // Ports while a domain is in reset or under memory test
  // ---------------------------------------------------------------
  real dsp_flush_from = 0.0;
  int  dsp_flush_edges = 0;
  bit  mbist_watch     = 1'b0;
  real mbist_from      = 0.0;
  int  mbist_edges     = 0;

  // A dsp reset or memory test reaches the write side through
  // synchronizers, so elem_ready may stay high for the allowance.
  always @(negedge rx_clk) begin
    if (checks_armed) begin
      if (!rst_rx_n && elem_ready) fail("elem_ready high while the rx domain is in reset");
      if (!rst_dsp_n && $realtime >= dsp_flush_from) begin
        if (elem_ready) fail("elem_ready high while the dsp domain is in reset");
        dsp_flush_edges++;
      end
      if (mbist_watch && $realtime >= mbist_from && !bist_done) begin
        if (elem_ready) fail("elem_ready high during the memory test");
        mbist_edges++;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checks_armed && !rst_apb_n && apb_pready) fail("apb_pready high while the apb domain is in reset");
  end

  // ---------------------------------------------------------------
  // Memory test starts
  // ---------------------------------------------------------------
  // Only a rising edge of bist_start starts a test. Each rise that the
  // testbench makes allows one bist_done rise, until a dsp reset.
  bit   bist_expected  = 1'b0;
  logic bist_done_seen = 1'b0;

  always @(negedge dsp_clk) begin
    if (!rst_dsp_n) begin
      bist_expected = 1'b0;
    end else if (bist_done && !bist_done_seen) begin
      if (checks_armed && !bist_expected) begin
        fail($sformatf("memory test ran with bist_start %s and no rising edge since the last test or dsp reset: bist_done rose",
                       bist_start ? "held high" : "low"));
      end
      bist_expected = 1'b0;
    end
    bist_done_seen = bist_done;
  end

  // STATUS shows a running test a few apb_clk cycles after it starts
  localparam int BIST_QUIET_READS = 32;

  task automatic check_no_bist(input string what);
    logic [31:0] data;
    repeat (BIST_QUIET_READS) begin
      apb_read(ADDR_STATUS, data);
      if (data[2]) begin
        fail($sformatf("memory test running after %s with bist_start held high and no rising edge (STATUS 0x%08h)", what, data));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Output edges
  // ---------------------------------------------------------------
  // Registered outputs change just after a rising edge of their clock,
  // so while it is high. The checks above sample at the falling edge,
  // where an inverted root clock would go unseen.
  always @(elem_ready) begin
    if (checks_armed && !rx_clk) fail("elem_ready changed while rx_clk was low");
  end

  always @(ind_valid or ind_data or bist_done or bist_fail) begin
    if (checks_armed && !dsp_clk) fail("ind_valid, ind_data, bist_done or bist_fail changed while dsp_clk was low");
  end

  // An apb reset clears them at once, in either phase of apb_clk.
  always @(apb_pready or apb_prdata or apb_pslverr) begin
    if (checks_armed && !apb_clk && rst_apb_n) fail("apb_pready, apb_prdata or apb_pslverr changed while apb_clk was low");
  end

  // ---------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------
  // The apb domain leaves reset last, once the first element has been
  // taken, so no apply can be pending at that element whatever the
  // synchronizer latencies.
  task automatic initial_reset(input int command);
    #1.0;
    rst_rx_n       = 1'b0;
    rst_dsp_n      = 1'b0;
    rst_apb_n      = 1'b0;
    dsp_flush_from = $realtime + flush_allowance;
    repeat (8) apb_step();
    checks_armed = 1'b1;
    repeat (8) apb_step();

    released = 1'b0;
    rx_step();
    rst_rx_n = 1'b1;
    fork
      begin
        repeat (2) rx_step();
        dsp_step();
        rst_dsp_n  = 1'b1;
        collecting = 1'b1;
        released   = 1'b1;
      end
      begin
        if (command >= 0) run_across(command, "the initial reset");
      end
    join
    if (command < 0) $display("NOTE no elements in this run, no element presented after the initial reset");

    apb_step();
    rst_apb_n = 1'b1;
    check_first_access("the initial reset");
    if (bist_start) check_no_bist("the initial reset, high from time zero");
  endtask

  // With bist_lead, a memory test is started first and rst_dsp_n falls
  // bist_lead dsp_clk cycles after bist_start rises.
  task automatic do_reset(input int domain, input int cycles, input int command, input int bist_lead);
    string what;
    case (domain)
      RX:      what = "the rx reset";
      DSP:     what = bist_lead > 0 ? "the dsp reset in the memory test" : "the dsp reset";
      default: what = "the apb reset";
    endcase
    released = 1'b0;
    if (command < 0) fail({"no elements command follows ", what});
    fork
      begin
        case (domain)
          RX: begin
            rx_step();
            rst_rx_n = 1'b0;
            repeat (cycles) rx_step();
            rst_rx_n = 1'b1;
          end
          DSP: begin
            dsp_step();
            if (bist_lead > 0) begin
              bist_start    <= 1'b1;
              bist_expected = 1'b1;
              mbist_from    = $realtime + flush_allowance;
              mbist_edges = 0;
              mbist_watch = 1'b1;
              for (int cycle = 1; cycle <= bist_lead; cycle++) begin
                dsp_step();
                if (cycle == BIST_PULSE) bist_start <= 1'b0;
              end
              mbist_watch = 1'b0;
              if (mbist_edges == 0) fail("elem_ready not checked during the memory test");
            end
            rst_dsp_n       = 1'b0;
            dsp_flush_from  = $realtime + flush_allowance;
            dsp_flush_edges = 0;
            repeat (cycles) dsp_step();
            if (dsp_flush_edges == 0) fail("dsp reset too short to check elem_ready after the synchronizer allowance");
            rst_dsp_n = 1'b1;
          end
          default: begin
            apb_step();
            rst_apb_n = 1'b0;
            repeat (cycles) apb_step();
            rst_apb_n = 1'b1;
          end
        endcase
        released = 1'b1;
        check_first_access(what);
        if (domain == DSP && bist_start) check_no_bist(what);
      end
      run_across(command, what);
    join
    check_tables_kept(what);
    open_segment(TAIL_ALLOWANCE);
  endtask

  // With hold, bist_start stays high after the test
  task automatic do_mbist(input int command, input bit hold);
    int waited;
    released = 1'b0;
    if (command < 0) fail("no elements command follows the memory test");
    fork
      begin
        dsp_step();
        bist_start    <= 1'b1;
        bist_expected = 1'b1;
        mbist_from    = $realtime + flush_allowance;
        mbist_edges   = 0;
        mbist_watch   = 1'b1;
        repeat (BIST_PULSE) dsp_step();
        if (!hold) bist_start <= 1'b0;

        // bist_done holds from an earlier test until the start is seen
        waited = 0;
        forever begin
          @(negedge dsp_clk);
          if (!bist_done) break;
          waited++;
          if (waited > BIST_START_LIMIT) fail("bist_done still high after bist_start");
        end
        waited = 0;
        forever begin
          @(negedge dsp_clk);
          if (bist_done) break;
          waited++;
          if (waited > BIST_DONE_LIMIT) fail($sformatf("bist_done not raised within %0d dsp_clk cycles", BIST_DONE_LIMIT));
        end
        mbist_watch   = 1'b0;
        tables_loaded = 1'b0;
        if (bist_fail) fail("bist_fail high at bist_done");
        if (mbist_edges == 0) fail("elem_ready not checked during the memory test");
        released = 1'b1;
      end
      run_across(command, "the memory test");
    join
    open_segment(TAIL_ALLOWANCE);
  endtask

  // With CYCLES the pattern holds in the background and ind_ready then
  // returns high, unless a later ind_ready command has replaced it.
  int ready_epoch = 0;

  task automatic do_ind_ready(input int pattern, input longint cycles);
    int epoch;
    ready_pattern = pattern;
    ready_epoch++;
    epoch      = ready_epoch;
    hold_taken = 0;
    hold_first = presented_index;
    if (cycles > 0) begin
      fork
        begin
          repeat (cycles) @(posedge dsp_clk);
          if (ready_epoch == epoch) begin
            if (pattern == 0 && stop_required && !input_stopped) begin
              fail($sformatf("ind_ready held low for %0d dsp_clk cycles without stopping the input", cycles));
            end
            ready_pattern = 1;
          end
        end
      join_none
    end
  endtask

  task automatic do_cfg(input int command);
    longint      arg [12];
    logic [31:0] cell_value;
    logic [31:0] neighbor_value;
    logic [31:0] window_value;
    logic [31:0] eesm_value;
    logic [31:0] thresh_value;
    arg            = commands[command].arg;
    cell_value     = {8'h00, arg[1][7:0], 7'h00, arg[0][8:0]};
    neighbor_value = {arg[5][0], 6'h00, arg[4][8:0], arg[3][0], 6'h00, arg[2][8:0]};
    window_value   = {9'h000, arg[7][6:0], 8'h00, arg[6][7:0]};
    eesm_value     = {arg[9][15:0], arg[8][15:0]};
    thresh_value   = {arg[11][15:0], arg[10][15:0]};

    apb_write(ADDR_CELL, cell_value);
    apb_write(ADDR_NEIGHBOR, neighbor_value);
    apb_write(ADDR_WINDOW, window_value);
    apb_write(ADDR_EESM, eesm_value);
    apb_write(ADDR_THRESH, thresh_value);

    // Staged values read back before the apply
    apb_expect(ADDR_CELL, cell_value, 32'hFFFF_FFFF);
    apb_expect(ADDR_NEIGHBOR, neighbor_value, 32'hFFFF_FFFF);
    apb_expect(ADDR_WINDOW, window_value, 32'hFFFF_FFFF);
    apb_expect(ADDR_EESM, eesm_value, 32'hFFFF_FFFF);
    apb_expect(ADDR_THRESH, thresh_value, 32'hFFFF_FFFF);

    apb_write(ADDR_CTRL, 32'h0000_0001);
  endtask

  task automatic check_tables(input string what = "");
    logic [31:0] data;
    string       prefix;
    prefix = what == "" ? "" : {what, ": "};
    apb_write(ADDR_TBL_ADDR, 32'h000);
    foreach (coef_list[i]) begin
      apb_read(ADDR_TBL_DATA, data);
      if (data != coef_list[i]) begin
        fail($sformatf("%scoefficient word %0d reads 0x%08h, not 0x%08h", prefix, i, data, coef_list[i]));
      end
    end
    apb_write(ADDR_TBL_ADDR, 32'h100);
    foreach (bler_list[i]) begin
      apb_read(ADDR_TBL_DATA, data);
      if (data != {16'h0000, bler_list[i]}) begin
        fail($sformatf("%sBLER word %0d reads 0x%08h, not 0x%04h", prefix, i, data, bler_list[i]));
      end
    end
  endtask

  task automatic do_tables();
    // Load
    apb_write(ADDR_TBL_ADDR, 32'h000);
    foreach (coef_list[i]) apb_write(ADDR_TBL_DATA, coef_list[i]);
    apb_expect(ADDR_TBL_ADDR, 32'h000, 32'hFFFF_FFFF);
    apb_write(ADDR_TBL_ADDR, 32'h100);
    foreach (bler_list[i]) apb_write(ADDR_TBL_DATA, {16'h0000, bler_list[i]});
    apb_expect(ADDR_TBL_ADDR, 32'h100, 32'hFFFF_FFFF);

    check_tables();
    tables_loaded = 1'b1;
  endtask

  // Tables keep their contents through a reset of any domain. The read
  // back waits until STATUS shows that no domain is in reset, since a
  // table access ends with PSLVERR until the register file sees that.
  task automatic wait_status_clear(input string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, data);
      if (data[2:0] == 3'b000) break;
      polls++;
      if (polls > STATUS_POLLS) fail($sformatf("STATUS 0x%08h still shows a reset or memory test %s", data, what));
    end
  endtask

  task automatic check_tables_kept(input string what);
    if (!tables_loaded) return;
    wait_status_clear({"after ", what});
    check_tables();
  endtask

  // ---------------------------------------------------------------
  // rx_clk period
  // ---------------------------------------------------------------
  // The flush allowance follows at once, because the task returns only
  // after the edge at which the new period starts.
  task automatic do_rx_period(input int period_ns);
    rx_period       = period_ns == 0 ? RX_PERIOD : real'(period_ns);
    flush_allowance = 4.0 * dsp_period + 4.0 * rx_period;
    rx_step();
  endtask

  // ---------------------------------------------------------------
  // apb reset after a take
  // ---------------------------------------------------------------
  // The next elements command starts with the first element of a symbol
  // 11, at which ingest takes an apply. rst_apb_n falls delay_ns after the
  // rx_clk edge that takes that element, and the element is held back
  // until an apb_clk edge then follows the fall by 1 to 3 ns. A short
  // delay thus gives the register file an edge in its reset before the
  // next rx_clk edge, while ingest may still read the applied values. The
  // default apply waits for the next take point, a subframe later, so
  // CTRL.APPLY must read 1 meanwhile.
  localparam int  APPLY_HELD_READS = 16;
  localparam real EDGE_AFTER_MIN   = 1.0;
  localparam real EDGE_AFTER_MAX   = 3.0;

  function automatic real apb_edge_after(input real time_ns);
    return apb_rise + APB_PERIOD * $ceil((time_ns - apb_rise) / APB_PERIOD) - time_ns;
  endfunction

  task automatic do_apply_reset(input int width_ns, input int delay_ns, input int command);
    logic [31:0] data;
    int          index;
    real         edge_after;
    bit          taken;
    string       what;
    what = $sformatf("the apb reset of %0d ns, %0d ns after the take", width_ns, delay_ns);
    if (command < 0) fail({"no elements command follows ", what});
    index = int'(commands[command].arg[0]);
    if (index == 0 || element_list[index][43:40] != 4'd11 || element_list[index][47:40] == element_list[index - 1][47:40]) begin
      fail($sformatf("element %0d after apply_reset is not the first of a symbol 11", index));
    end

    // Take-point element at the rx_clk edge that fits
    align_rx();
    for (int held = 0; ; held++) begin
      edge_after = apb_edge_after(rx_rise + rx_cycle + delay_ns);
      if (edge_after >= EDGE_AFTER_MIN && edge_after < EDGE_AFTER_MAX) break;
      if (held == EDGE_SEARCH_LIMIT) begin
        fail($sformatf("no rx_clk edge in %0d cycles of %0.3f ns puts an apb_clk edge 1 to 3 ns after the fall",
                       EDGE_SEARCH_LIMIT, rx_cycle));
      end
      rx_step();
    end
    present(index);
    @(negedge rx_clk);
    taken = elem_ready;
    rx_step();
    if (!taken) fail($sformatf("element %0d at the take point not taken at once", index));
    take_next(command);

    released = 1'b0;
    fork
      begin
        #(last_take + delay_ns - $realtime);
        rst_apb_n = 1'b0;
        #(1.0 * width_ns);
        rst_apb_n = 1'b1;
        released = 1'b1;
        check_first_access(what);
        for (int read = 1; read <= APPLY_HELD_READS; read++) begin
          apb_read(ADDR_CTRL, data);
          if (!data[0]) begin
            fail($sformatf("CTRL.APPLY reads 0 at read %0d after %s, before a take point could take the default apply",
                           read, what));
          end
        end
      end
      run_across(command, what);
    join
  endtask

  // ---------------------------------------------------------------
  // Staged write after an apb reset
  // ---------------------------------------------------------------
  // rst_apb_n falls at an apb_clk drive point while the stream goes on.
  // The write starts at the first drive point after the release, so it
  // ends while the busy synchronizer's reset value still holds back the
  // default apply. No APPLY is written.
  task automatic do_reset_write(input int width_ns, input logic [11:0] address, input logic [31:0] data,
                                input int command);
    logic [31:0] ignored;
    bit          error;
    string       what;
    what = $sformatf("the apb reset of %0d ns", width_ns);
    if (command < 0) fail({"no elements command follows ", what});
    released = 1'b0;
    fork
      begin
        align_apb();
        rst_apb_n = 1'b0;
        #(1.0 * width_ns);
        rst_apb_n = 1'b1;
        released = 1'b1;
        apb_access(address, 1'b1, data, ignored, error);
        if (error) fail($sformatf("write of 0x%08h to 0x%03h after %s ended with PSLVERR", data, address, what));
      end
      run_across(command, what);
    join
  endtask

  // ---------------------------------------------------------------
  // APPLY as soon as the apply before it has ended
  // ---------------------------------------------------------------
  // CTRL is read back to back until APPLY reads 0, then APPLY and the
  // register are written in the next two accesses. The first read must
  // find an apply in flight, or there is nothing to follow.
  task automatic do_apply_write(input int reads, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    int          read;
    read = 0;
    do begin
      apb_read(ADDR_CTRL, value);
      read++;
      if (read == 1 && !value[0]) fail("CTRL.APPLY reads 0 at the first read, with no apply in flight to wait for");
      if (read == reads && value[0]) fail($sformatf("CTRL.APPLY still reads 1 after %0d reads", reads));
    end while (value[0]);
    apb_write(ADDR_CTRL, 32'h0000_0001);
    apb_write(address, data);
    $display("NOTE CTRL.APPLY read 0 at read %0d, APPLY and the write of 0x%03h followed", read, address);
  endtask

  // ---------------------------------------------------------------
  // Level on bist_start
  // ---------------------------------------------------------------
  // bist_start low is held long enough for the synchronizer to see it,
  // so that the next rise is an edge. A rise starts a test, which runs
  // as for mbist and leaves bist_start high.
  task automatic do_bist_start(input int command, input logic level);
    if (level) begin
      do_mbist(next_elements(command), 1'b1);
    end else begin
      dsp_step();
      bist_start <= 1'b0;
      repeat (BIST_PULSE) dsp_step();
    end
  endtask

  // ---------------------------------------------------------------
  // Short dsp reset
  // ---------------------------------------------------------------
  // A pulse shorter than the allowance of the port monitors leaves
  // elem_ready unchecked. The next element waits until the flush has
  // reached the write side, so that it is never taken ahead of it.
  int pulse_after_take = 0;

  task automatic do_dsp_pulse(input int cycles);
    real from;
    dsp_step();
    rst_dsp_n        = 1'b0;
    from             = $realtime;
    pulse_after_take = int'(rx_edges - last_take_edge);
    dsp_flush_from = from + flush_allowance;
    repeat (cycles) dsp_step();
    rst_dsp_n = 1'b1;
    while ($realtime < from + flush_allowance) rx_step();
    open_segment(TAIL_ALLOWANCE);
  endtask

  // ---------------------------------------------------------------
  // SHORT_COUNT
  // ---------------------------------------------------------------
  int short_previous = -1;

  task automatic do_short_count(input int expected_count);
    logic [31:0] data;
    int          rise;
    int          expected_rise;
    apb_read(ADDR_SHORT_COUNT, data);
    if (data[15:0] != expected_count[15:0]) begin
      if (short_previous < 0) begin
        fail($sformatf("SHORT_COUNT %0d, expected %0d", data[15:0], expected_count));
      end
      rise          = (int'(data[15:0]) - short_previous) & 16'hFFFF;
      expected_rise = (expected_count - short_previous) & 16'hFFFF;
      fail($sformatf("SHORT_COUNT rose by %0d since the last short_count, not by %0d (%0d, expected %0d), last dsp reset %0d rx_clk cycles after the element before it",
                     rise, expected_rise, data[15:0], expected_count, pulse_after_take));
    end
    short_previous = expected_count;
  endtask

  // ---------------------------------------------------------------
  // Table read during a stream
  // ---------------------------------------------------------------
  // The read runs in the background while the following commands drive
  // elements. Commands that use the bus wait until it has ended.
  task automatic do_table_read(input int table_select, input int index, input int limit_cycles);
    table_read_busy = 1'b1;
    fork
      begin
        logic [31:0] data;
        logic [31:0] word;
        bit          error;
        real         waited_ns;
        string       name;
        name = $sformatf("%s word %0d", table_select ? "BLER" : "coefficient", index);
        word = table_select ? {16'h0000, bler_list[index]} : coef_list[index];
        apb_transfer(ADDR_TBL_ADDR, 1'b1, {table_select[0], index[7:0]}, data, error, 0.0, "", waited_ns);
        if (error) fail("TBL_ADDR write ahead of the table read ended with PSLVERR");
        apb_transfer(ADDR_TBL_DATA, 1'b0, 32'h0, data, error, limit_cycles * dsp_period,
                     $sformatf("TBL_DATA read of %s waited more than %0d dsp_clk cycles, longer than one window's read of the table",
                               name, limit_cycles), waited_ns);
        if (error) fail($sformatf("TBL_DATA read of %s during the stream ended with PSLVERR", name));
        if (data != word) fail($sformatf("TBL_DATA read of %s during the stream returned 0x%08h, not 0x%08h", name, data, word));
        $display("NOTE TBL_DATA read of %s ended %0d dsp_clk cycles after its setup phase", name,
                 int'(waited_ns / dsp_period));
        table_read_busy = 1'b0;
      end
    join_none
  endtask

  // ---------------------------------------------------------------
  // apb reset in a table write
  // ---------------------------------------------------------------
  // rst_apb_n falls delay_ns after the setup phase of a TBL_DATA write
  // begins, and the master drops apb_psel at the next apb_clk edge. The
  // word written is the one that the BLER word holds already, so the
  // table reads the same whether the write takes place or not.
  task automatic write_under_apb_reset(input int index, input int delay_ns, input int length_ns);
    bit cut;
    bit done;
    align_apb();
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= ADDR_TBL_DATA;
    apb_pwdata  <= {16'h0000, bler_list[index]};
    cut = 1'b0;
    fork
      begin
        #(1.0 * delay_ns);
        rst_apb_n = 1'b0;
        cut       = 1'b1;
        #(1.0 * length_ns);
        rst_apb_n = 1'b1;
      end
      begin
        apb_step();
        apb_penable <= 1'b1;
        done = 1'b0;
        while (!done) begin
          @(negedge apb_clk);
          done = apb_pready;
          apb_step();
          if (cut) done = 1'b1;
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
      end
    join
  endtask

  task automatic do_table_write_reset(input int first_index, input int first_ns, input int last_ns, input int length_ns);
    logic [31:0] data;
    int          index;
    string       what;
    for (int delay_ns = first_ns; delay_ns <= last_ns; delay_ns++) begin
      index = first_index + delay_ns - first_ns;
      what  = $sformatf("apb reset %0d ns into a TBL_DATA write of BLER word %0d", delay_ns, index);
      apb_write(ADDR_TBL_ADDR, 32'h100 | index);
      write_under_apb_reset(index, delay_ns, length_ns);
      check_first_access(what);
      apb_write(ADDR_TBL_ADDR, 32'h000);
      apb_read(ADDR_TBL_DATA, data);
      if (data != coef_list[0]) fail($sformatf("%s: coefficient word 0 reads 0x%08h, not 0x%08h", what, data, coef_list[0]));
    end
    check_tables($sformatf("after apb resets in TBL_DATA writes of BLER words %0d to %0d",
                           first_index, first_index + last_ns - first_ns));
  endtask

  // ---------------------------------------------------------------
  // apb reset in a table read's wait
  // ---------------------------------------------------------------
  // rst_apb_n falls delay_ns after the setup phase of a TBL_DATA read
  // begins, and the master drops apb_psel at the next apb_clk edge. A
  // read that ends first leaves nothing to cut, which fails the try.
  task automatic read_under_apb_reset(input int index, input int delay_ns, input int length_ns, input string what);
    bit cut;
    bit done;
    align_apb();
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= ADDR_TBL_DATA;
    apb_pwdata  <= 32'h0;
    cut = 1'b0;
    fork
      begin
        #(1.0 * delay_ns);
        rst_apb_n = 1'b0;
        cut       = 1'b1;
        #(1.0 * length_ns);
        rst_apb_n = 1'b1;
      end
      begin
        apb_step();
        apb_penable <= 1'b1;
        done = 1'b0;
        while (!done) begin
          @(negedge apb_clk);
          if (apb_pready && !cut) begin
            fail($sformatf("%s: TBL_DATA read of coefficient word %0d ended before the apb reset %0d ns into it",
                           what, index, delay_ns));
          end
          apb_step();
          done = cut;
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
      end
    join
  endtask

  int wait_try = 0;

  // The stream pauses in the command, so that the default apply of the
  // reset is written ahead of the next element.
  task automatic do_table_wait_reset(input int index, input int delay_ns, input int length_ns,
                                     input logic [8:0] address, input bit write, input int limit_cycles);
    logic [31:0] data;
    logic [31:0] word;
    logic [31:0] value;
    logic [8:0]  stepped;
    bit          error;
    real         waited_ns;
    string       what;
    string       name;
    string       access;

    wait_try++;
    access = "read";
    if (write) access = "write";
    if (address == 9'h000) what = $sformatf("table_wait_reset try %0d, read at INDEX 0", wait_try);
    else what = $sformatf("table_wait_reset try %0d, %s after TBL_ADDR = 0x%03h", wait_try, access, address);
    if (address[8]) name = $sformatf("BLER word %0d", address[7:0]);
    else name = $sformatf("coefficient word %0d", address[7:0]);
    word  = address[8] ? {16'h0000, bler_list[address[7:0]]} : coef_list[address[7:0]];
    value = write ? word ^ 32'h1 : word;
    while (table_read_busy) @(posedge apb_clk);

    apb_write(ADDR_TBL_ADDR, index);
    read_under_apb_reset(index, delay_ns, length_ns, what);

    // Own access after the release
    if (address != 9'h000) begin
      apb_transfer(ADDR_TBL_ADDR, 1'b1, {23'h0, address}, data, error, 0.0, "", waited_ns);
      if (error) fail($sformatf("%s: TBL_ADDR write ended with PSLVERR", what));
    end
    apb_transfer(ADDR_TBL_DATA, write, value, data, error, limit_cycles * dsp_period,
                 $sformatf("%s: TBL_DATA %s of %s waited more than %0d dsp_clk cycles", what, access, name, limit_cycles),
                 waited_ns);
    if (error) fail($sformatf("%s: TBL_DATA %s of %s ended with PSLVERR", what, access, name));
    if (!write && data != word) fail($sformatf("%s: %s reads 0x%08h, not 0x%08h", what, name, data, word));

    stepped = {address[8], address[7:0] + 8'd1};
    apb_read(ADDR_TBL_ADDR, data);
    if (data != {23'h0, stepped}) fail($sformatf("%s: TBL_ADDR reads 0x%03h after the access, not 0x%03h", what, data, stepped));

    // Read back and restore
    if (write) begin
      apb_write(ADDR_TBL_ADDR, {23'h0, address});
      apb_read(ADDR_TBL_DATA, data);
      if (data != value) fail($sformatf("%s: %s reads 0x%08h after the write, not 0x%08h", what, name, data, value));
      apb_write(ADDR_TBL_ADDR, {23'h0, address});
      apb_write(ADDR_TBL_DATA, word);
    end
    $display("NOTE %s: the TBL_DATA %s ended %0d dsp_clk cycles after its setup phase", what, access,
             int'(waited_ns / dsp_period));
  endtask

  task automatic do_end();
    logic [31:0] data;
    int          cycles;

    while (table_read_busy) @(posedge apb_clk);
    wait_records(0, 1'b1);

    // A record that the model does not expect fails here
    #(DRAIN_NS);
    if (open_tail >= 0) begin
      close_segment(open_tail);
      open_tail = -1;
    end
    if (current_segment != segment_size.size() - 1) begin
      fail($sformatf("records.hex has %0d segments, the commands opened %0d", segment_size.size(), current_segment + 1));
    end

    if (ready_pattern != 0) begin
      apb_read(ADDR_RECORD_COUNT, data);
      if (data[15:0] != sequence_count[15:0]) begin
        fail($sformatf("RECORD_COUNT %0d, but %0d records received since the dsp reset", data[15:0], sequence_count[15:0]));
      end
    end

    if (count_stalls) begin
      $display("FIGURE elem_stall_cycles %0d", stall_cycles);
      apb_read(ADDR_INTERP_CYCLES, data);
      cycles = int'(data[15:0]);
      if (cycles != 4608 && cycles != 2304 && cycles != 1536 && cycles != 1152) begin
        fail($sformatf("INTERP_CYCLES %0d is not 4608/LANES for LANES 1 to 4", cycles));
      end
      $display("FIGURE interp_cycles %0d", cycles);
    end

    $display("run %s: %0d records received, %0d stall cycles, %0.0f us simulated", test_name, records_total, stall_cycles,
             $realtime / 1000.0);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------
  // Test modes
  // ---------------------------------------------------------------
  // Fast clock edges from a scan_se edge: the window opens on the third
  // after the fall, pulses on the fourth and fifth, and test_occ_done
  // rises on the sixth and falls on the third after the rise.
  localparam int DONE_EDGE  = 6;
  localparam int CLEAR_EDGE = 3;

  // A request to a dsp or rx agent is synchronized by two flops and
  // acknowledged on the third edge, so one window of two pulses leaves
  // it unacknowledged and a second one acknowledges it.
  localparam int QUIET_PULSES = 4;
  localparam int ACK_PULSES   = 3;

  int se_phase = 0;

  task automatic fast_edge(input int domain);
    if (domain == DSP) begin
      @(posedge dsp_clk);
    end else begin
      @(posedge rx_clk);
    end
  endtask

  function automatic string domain_name(input int domain);
    return domain == DSP ? "dsp" : "rx";
  endfunction

  function automatic void test_step(input string name);
    current_text = $sformatf("test modes, se_phase %0d: %s", se_phase, name);
  endfunction

  // scan_clk rises half a period after the call and falls at its end,
  // so inputs driven between pulses change while it is low.
  task automatic scan_pulse();
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  // In test mode the apb root is scan_clk, and with scan_se low no
  // other root sees it.
  task automatic scan_setup(input logic [11:0] address, input bit write, input logic [31:0] write_data);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? write_data : 32'h0;
    scan_pulse();
    apb_penable = 1'b1;
  endtask

  task automatic scan_finish(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    int waited;
    waited = 0;
    while (!apb_pready) begin
      scan_pulse();
      waited++;
      if (waited > 16) fail($sformatf("APB access to 0x%03h on scan_clk not ended", address));
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    scan_pulse();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic scan_access(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                             output logic [31:0] read_data, output bit error);
    scan_setup(address, write, write_data);
    scan_finish(address, read_data, error);
  endtask

  task automatic scan_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bit          error;
    scan_access(address, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("APB read of 0x%03h on scan_clk ended with PSLVERR", address));
    if ((data & mask) != value) begin
      fail($sformatf("APB read of 0x%03h on scan_clk: 0x%08h under mask 0x%08h, expected 0x%08h",
                     address, data & mask, mask, value));
    end
  endtask

  task automatic scan_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit          error;
    scan_access(address, 1'b1, value, ignored, error);
    if (error) fail($sformatf("APB write to 0x%03h on scan_clk ended with PSLVERR", address));
  endtask

  // STATUS bits under a mask, polled while the synchronizers follow
  task automatic scan_wait_status(input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bit          error;
    for (int poll = 0; poll < 4; poll++) begin
      scan_access(ADDR_STATUS, 1'b0, 32'h0, data, error);
      if (!error && (data & mask) == value) return;
    end
    fail($sformatf("STATUS on scan_clk 0x%08h, expected 0x%08h under mask 0x%08h", data, value, mask));
  endtask

  // scan_se changes a quarter period into the low (se_phase 0) or the
  // high (se_phase 1) phase of the selected clock.
  task automatic se_change(input int domain, input logic value);
    fast_edge(domain);
    #((domain == DSP ? dsp_period : rx_cycle) * (se_phase == 0 ? 0.75 : 0.25));
    scan_se = value;
  endtask

  // From shift with scan_clk held low: one window of the domain, then
  // scan_se stays low so that scan_clk clocks the apb domain alone.
  task automatic capture_window(input int domain);
    string name;
    name = domain_name(domain);
    if (!scan_se) fail("capture window started outside shift");

    // Domain select while in shift
    repeat (4) fast_edge(RX);
    test_occ_sel = (domain == RX);
    repeat (4) fast_edge(RX);
    if (test_occ_done) fail($sformatf("test_occ_done high before the %s window", name));

    se_change(domain, 1'b0);
    for (int edge_count = 1; edge_count <= DONE_EDGE; edge_count++) begin
      fast_edge(domain);
      #(0.5);
      if (test_occ_done != (edge_count == DONE_EDGE)) begin
        fail($sformatf("test_occ_done %0d at %s_clk edge %0d after scan_se fell", test_occ_done, name, edge_count));
      end
    end
    repeat (8) begin
      fast_edge(domain);
      if (!test_occ_done) fail($sformatf("test_occ_done fell in capture after the %s window", name));
    end
  endtask

  // Back to shift, which clears test_occ_done of the selected domain
  task automatic shift_state();
    int    domain;
    bit    was_done;
    string name;
    domain   = test_occ_sel ? RX : DSP;
    name     = domain_name(domain);
    was_done = test_occ_done;
    se_change(domain, 1'b1);
    for (int edge_count = 1; edge_count <= CLEAR_EDGE; edge_count++) begin
      fast_edge(domain);
      #(0.5);
      if (test_occ_done != (was_done && edge_count < CLEAR_EDGE)) begin
        fail($sformatf("test_occ_done %0d at %s_clk edge %0d after scan_se rose", test_occ_done, name, edge_count));
      end
    end
  endtask

  // A register of the domain is read while only capture windows clock
  // the domain. The request waits through a window of the other domain
  // and one of its own, and is acknowledged in a second one of its own.
  // It starts and ends in capture, with scan_se low.
  task automatic counted_read(input int domain, input logic [11:0] address, input logic [31:0] value);
    string       name;
    int          other;
    int          pulses;
    logic [31:0] data;
    bit          error;
    name  = domain_name(domain);
    other = domain == DSP ? RX : DSP;

    scan_setup(address, 1'b0, 32'h0);
    repeat (QUIET_PULSES) begin
      scan_pulse();
      if (apb_pready) fail($sformatf("read of 0x%03h ended with the %s clock stopped", address, name));
    end

    shift_state();
    capture_window(other);
    repeat (QUIET_PULSES) begin
      scan_pulse();
      if (apb_pready) fail($sformatf("read of 0x%03h ended after a %s window", address, domain_name(other)));
    end

    shift_state();
    capture_window(domain);
    repeat (QUIET_PULSES) begin
      scan_pulse();
      if (apb_pready) fail($sformatf("read of 0x%03h ended after one %s window: more than two pulses", address, name));
    end

    shift_state();
    capture_window(domain);
    pulses = 0;
    while (!apb_pready) begin
      scan_pulse();
      pulses++;
      if (pulses > ACK_PULSES) begin
        fail($sformatf("read of 0x%03h not ended after two %s windows: fewer than two pulses each", address, name));
      end
    end
    if (pulses != ACK_PULSES) begin
      fail($sformatf("read of 0x%03h ended %0d scan_clk pulses after the second %s window, not %0d",
                     address, pulses, name, ACK_PULSES));
    end
    scan_finish(address, data, error);
    if (error) fail($sformatf("read of 0x%03h after the %s windows ended with PSLVERR", address, name));
    if (data != value) begin
      fail($sformatf("read of 0x%03h after the %s windows returned 0x%08h, not 0x%08h", address, name, data, value));
    end
  endtask

  task automatic wait_elem_ready();
    int waited;
    waited = 0;
    while (!elem_ready) begin
      rx_step();
      waited++;
      if (waited > RESUME_LIMIT) fail("elem_ready not high");
    end
  endtask

  // One element with subcarrier 200, which ingest drops as stray
  task automatic stray_element();
    int waited;
    wait_elem_ready();
    elem_symbol     <= 8'h00;
    elem_subcarrier <= 8'd200;
    elem_data       <= 32'h0123_4567;
    elem_valid      <= 1'b1;
    waited = 0;
    forever begin
      @(negedge rx_clk);
      if (elem_ready) break;
      waited++;
      if (waited > RESUME_LIMIT) fail("stray element not taken");
    end
    rx_step();
    elem_valid <= 1'b0;
    repeat (8) rx_step();
  endtask

  task automatic test_release();
    rx_step();
    rst_rx_n = 1'b1;
    repeat (2) rx_step();
    dsp_step();
    rst_dsp_n = 1'b1;
    apb_step();
    rst_apb_n = 1'b1;
    wait_status_clear("after the release");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // Both roots are low at the switch: apb_clk in its low phase and
  // scan_clk held, and the capture gates close or open glitch-free.
  task automatic set_test_mode(input logic value);
    @(negedge apb_clk);
    #(DRIVE_SKEW);
    test_mode = value;
  endtask

  // Ahead of the scenario, with the port monitors not yet armed. The
  // fast domains take shift pulses as functional edges in RTL but not
  // in a netlist with stitched chains, so every domain is reset before
  // the return to func mode.
  task automatic run_test_modes(input int phase);
    se_phase = phase;

    // Functional start
    test_step("functional start");
    #1.0;
    rst_rx_n  = 1'b0;
    rst_dsp_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (16) apb_step();
    test_release();
    wait_elem_ready();
    repeat (32) dsp_step();

    // Counters away from their reset values: an rx reset flushes the
    // dsp units once, and a stray element starts a run.
    test_step("functional rx reset");
    rx_step();
    rst_rx_n = 1'b0;
    repeat (4) rx_step();
    rst_rx_n = 1'b1;
    wait_status_clear("after the rx reset");
    apb_expect(ADDR_RESYNC_COUNT, 32'd1, 32'hFFFF);
    test_step("functional stray element");
    stray_element();

    // (r) registers in a row, with local reads between
    test_step("functional counter reads");
    apb_expect(ADDR_STRAY_COUNT, 32'd1, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_GEN, 32'd0, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_STRAY_COUNT, 32'd1, 32'hFFFF_FFFF);
    apb_expect(ADDR_SHORT_COUNT, 32'd0, 32'hFFFF_FFFF);

    // Memory test left running, so that STATUS shows it when the apb
    // domain is reset in test mode
    test_step("memory test start");
    dsp_step();
    bist_start = 1'b1;
    repeat (4) dsp_step();
    bist_start = 1'b0;
    begin
      logic [31:0] data;
      int          polls;
      polls = 0;
      forever begin
        apb_read(ADDR_STATUS, data);
        if (data[2]) break;
        polls++;
        if (polls > 64) fail("STATUS does not show the memory test");
      end
    end

    // Capture mode, scan_clk held: only scan_clk pulses clock the apb
    // domain, and the fast domains stand still.
    test_step("entry to test mode");
    set_test_mode(1'b1);
    scan_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_001F);
    scan_write(ADDR_CELL, 32'h00AB_0123);
    scan_expect(ADDR_CELL, 32'h00AB_0123, 32'hFFFF_FFFF);

    // apb reset with its root held: the raw port acts alone
    test_step("apb reset in test mode");
    #(SCAN_PERIOD / 4.0);
    rst_apb_n = 1'b0;
    #(SCAN_PERIOD / 4.0);
    if (apb_pready) fail("apb_pready high in the apb reset");
    rst_apb_n = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_001F);
    scan_expect(ADDR_STATUS, 32'h0000_0004, 32'h0000_001F);
    scan_expect(ADDR_CELL, 32'h0000_0000, 32'hFFFF_FFFF);

    // dsp and rx resets with every root held
    test_step("dsp reset in test mode");
    rst_dsp_n = 1'b0;
    #(SCAN_PERIOD / 4.0);
    if (bist_done || ind_valid) fail("bist_done or ind_valid high in the dsp reset");
    scan_wait_status(32'h0000_0002, 32'h0000_0006);
    rst_dsp_n = 1'b1;
    scan_wait_status(32'h0000_0000, 32'h0000_0006);

    test_step("rx reset in test mode");
    rst_rx_n = 1'b0;
    #(SCAN_PERIOD / 4.0);
    if (elem_ready) fail("elem_ready high in the rx reset");
    scan_wait_status(32'h0000_0001, 32'h0000_0001);
    rst_rx_n = 1'b1;
    scan_wait_status(32'h0000_0000, 32'h0000_0001);

    // Two pulses per window, in the selected domain alone. Both counters
    // were cleared by the resets above.
    test_step("dsp capture windows");
    counted_read(DSP, ADDR_RESYNC_COUNT, 32'd0);
    test_step("rx capture windows");
    counted_read(RX, ADDR_STRAY_COUNT, 32'd0);

    // Shift, then every domain reset before the return to func mode
    test_step("shift");
    shift_state();
    scan_si = 8'hA5;
    repeat (8) begin
      scan_pulse();
      if (test_occ_done) fail("test_occ_done high in shift");
      scan_si = {scan_si[6:0], scan_si[7]};
    end
    scan_si   = 8'h00;
    rst_rx_n  = 1'b0;
    rst_dsp_n = 1'b0;
    rst_apb_n = 1'b0;
    #(SCAN_PERIOD / 4.0);
    scan_se = 1'b0;
    test_step("return to func mode");
    set_test_mode(1'b0);
    test_occ_sel = 1'b0;
    repeat (8) apb_step();
    test_release();
    if (test_occ_done) fail("test_occ_done high in func mode after the resets");
    stray_element();
    apb_expect(ADDR_STRAY_COUNT, 32'd1, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_GEN, 32'd0, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------
  initial begin : main
    int hold_cycles;
    int holds;
    holds = 0;
    if (!$value$plusargs("period_ns=%f", dsp_period)) dsp_period = 8.695;
    dsp_high        = $floor(dsp_period * 500.0) / 1000.0;
    flush_allowance = 4.0 * dsp_period + 4.0 * rx_period;
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME");
    count_stalls = test_name == "workload";

    read_case();

    // A longer hold than the case's, which must stop the input
    if ($value$plusargs("ind_hold=%d", hold_cycles)) begin
      stop_required = 1'b1;
      foreach (commands[i]) begin
        if (commands[i].kind == CMD_IND_READY && commands[i].arg[0] == 0 && commands[i].arg[1] > 0) begin
          commands[i].arg[1] = hold_cycles;
          holds++;
        end
      end
      if (holds == 0 || hold_cycles <= 0) fail("+ind_hold given, but no timed ind_ready 0 command to lengthen");
    end

    check_case();
    if ($test$plusargs("test_modes")) watchdog_ns += 2.0 * TEST_MODES_NS;

    // A leading bist_start 1 holds the port high from time zero
    if (commands[0].kind == CMD_BIST_START) begin
      if ($test$plusargs("test_modes")) fail("bist_start high from time zero with +test_modes, which pulses it");
      bist_start = 1'b1;
    end
    foreach (segment_size[i]) begin
      segment_pos.push_back(0);
      segment_received.push_back(0);
      segment_allowance.push_back(0);
    end
    $display("run %s: %0d commands, %0d elements, %0d records in %0d segments, dsp_clk %0.3f ns, limit %0.0f us",
             test_name, commands.size(), element_list.size(), expected.size(), segment_size.size(),
             dsp_period, watchdog_ns / 1000.0);

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_ns / 1000.0));
      end
    join_none

    if ($test$plusargs("test_modes")) begin
      run_test_modes(0);
      run_test_modes(1);
      $display("run %s: test modes passed with scan_se edges in the low and the high phase", test_name);
    end

    current_text = "initial reset";
    initial_reset(next_elements(-1));

    foreach (commands[i]) begin
      current_line = commands[i].line;
      current_text = commands[i].text;
      case (commands[i].kind)
        CMD_CFG:          do_cfg(i);
        CMD_TABLES:       do_tables();
        CMD_TABLES_CHECK: begin
          wait_status_clear("before the table check");
          check_tables();
        end
        CMD_ELEMENTS:     run_elements(i);
        CMD_GAP:          repeat (commands[i].arg[0]) rx_step();
        CMD_RX_PERIOD:    do_rx_period(int'(commands[i].arg[0]));
        CMD_RESET:        do_reset(int'(commands[i].arg[0]), int'(commands[i].arg[1]), next_elements(i), 0);
        CMD_APPLY_RESET:  do_apply_reset(int'(commands[i].arg[0]), int'(commands[i].arg[1]), next_elements(i));
        CMD_RESET_WRITE:  begin
          do_reset_write(int'(commands[i].arg[0]), commands[i].arg[1][11:0], commands[i].arg[2][31:0], next_elements(i));
        end
        CMD_APPLY_WRITE:  do_apply_write(int'(commands[i].arg[0]), commands[i].arg[1][11:0], commands[i].arg[2][31:0]);
        CMD_IND_READY:    do_ind_ready(int'(commands[i].arg[0]), commands[i].arg[1]);
        CMD_MBIST:        do_mbist(next_elements(i), 1'b0);
        CMD_MBIST_RESET:  do_reset(DSP, int'(commands[i].arg[1]), next_elements(i), int'(commands[i].arg[0]));
        CMD_APB_READ:     apb_expect(commands[i].arg[0][11:0], commands[i].arg[1][31:0], commands[i].arg[2][31:0]);
        CMD_APB_ERR:      apb_expect_error(commands[i].arg[0][11:0], commands[i].arg[1][0], commands[i].arg[2][31:0]);
        CMD_APB_WRITE:    apb_write(commands[i].arg[0][11:0], commands[i].arg[1][31:0]);
        CMD_WAIT_RECORDS: wait_records(commands[i].arg[0], 1'b0);
        CMD_SEGMENT:      open_segment(0);
        CMD_RESYNC:       open_segment(TAIL_ALLOWANCE);
        CMD_BIST_START:   if (i > 0) do_bist_start(i, commands[i].arg[0][0]);
        CMD_DSP_PULSE:    do_dsp_pulse(int'(commands[i].arg[0]));
        CMD_SHORT_COUNT:  do_short_count(int'(commands[i].arg[0]));
        CMD_TABLE_READ:   do_table_read(int'(commands[i].arg[0]), int'(commands[i].arg[1]), int'(commands[i].arg[2]));
        CMD_TABLE_WRITE_RESET: begin
          do_table_write_reset(int'(commands[i].arg[0]), int'(commands[i].arg[1]), int'(commands[i].arg[2]),
                               int'(commands[i].arg[3]));
        end
        CMD_TABLE_WAIT_RESET: begin
          do_table_wait_reset(int'(commands[i].arg[0]), int'(commands[i].arg[1]), int'(commands[i].arg[2]),
                              commands[i].arg[3][8:0], commands[i].arg[4][0], int'(commands[i].arg[5]));
        end
        CMD_END:          do_end();
        default:          fail("unknown command");
      endcase
    end
  end

endmodule
