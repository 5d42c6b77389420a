// Trenchet-BEQ top-level testbench

`timescale 1ns/1ps

module trenchet_beq_tb;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STEP = 8'h01;
  localparam logic [7:0] REG_LAMBDA = 8'h02;
  localparam logic [7:0] REG_VALID_COUNT = 8'h03;
  localparam logic [7:0] REG_ACCEPTED = 8'h04;
  localparam logic [7:0] REG_RLS_OVERRUNS = 8'h0A;
  localparam logic [7:0] REG_LAST_COUNTER = 8'h0B;
  localparam logic [7:0] REG_WINDOW = 8'h10;
  localparam logic [7:0] REG_UNMAPPED = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h4245_5103;
  localparam logic [31:0] STEP_RESET = 32'd6;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_8000;

  // Packet opcodes
  localparam logic [3:0] OP_DESCRIPTOR = 4'h1;
  localparam logic [3:0] OP_REG_WRITE = 4'h2;
  localparam logic [3:0] OP_REG_READ = 4'h3;
  localparam logic [31:0] CUT_RESPONSE_WORD = 32'hF000_00FF;

  // Reset lengths and run limits
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam real FAB_PERIOD_NS = 2.0;
  localparam real FAB_PHASE_NS = 0.537;
  localparam int LEAD_IN_CYCLES = 16;
  localparam int READY_RETURN_EDGES = 4;
  // The fabric handshake follows the synchronized resets, so words may still move at the first two
  // fab_clk edges after a reset port falls.
  localparam int RESET_HANDSHAKE_EDGES = 3;
  localparam int DRAIN_CYCLES = 5000;
  // The symbol outputs clear through the reset synchronizer, so they may run for up to three more edges.
  localparam int RESET_QUIET_EDGES = 4;
  localparam int MAX_REPORTS = 20;
  localparam real WATCHDOG_NS = 100000.0;

  typedef struct {
    bit is_wait;
    int wait_line;
    bit last;
    logic [31:0] data;
  } ctl_item_t;

  typedef struct {
    int count;
    logic [7:0] onu;
    logic [39:0] data;
  } sym_item_t;

  typedef struct {
    bit last;
    logic [31:0] data;
    logic [31:0] other;
    bit either;
    bit any;
    bit capture;
  } rsp_item_t;

  typedef enum int {STREAM_IDLE, STREAM_NOISE, STREAM_CASE} stream_mode_t;

  typedef enum int {READY_RANDOM, READY_HOLD} ready_mode_t;

  // Ports
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic sym_valid;
  logic [39:0] sym_data;
  logic [7:0] sym_onu;
  logic ctl_in_valid = 1'b0;
  logic ctl_in_last = 1'b0;
  logic [31:0] ctl_in_data = '0;
  logic ctl_in_ready;
  logic ctl_out_valid;
  logic ctl_out_last;
  logic [31:0] ctl_out_data;
  logic ctl_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  trenchet_beq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_onu(sym_onu),
    .ctl_in_valid(ctl_in_valid),
    .ctl_in_last(ctl_in_last),
    .ctl_in_data(ctl_in_data),
    .ctl_in_ready(ctl_in_ready),
    .ctl_out_valid(ctl_out_valid),
    .ctl_out_last(ctl_out_last),
    .ctl_out_data(ctl_out_data),
    .ctl_out_ready(ctl_out_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  real period_ns = 0.888;
  string test_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int ctl_gap_percent = 25;
  bit free_noise = 1'b0;
  bit verbose = 1'b0;
  int out_stall_percent = 30;

  // Results
  int errors = 0;
  int mismatches = 0;
  int check_reports = 0;
  int mismatch_reports = 0;

  // Case contents
  bit case_valid[$];
  logic [63:0] case_data[$];
  ctl_item_t case_ctl[$];
  sym_item_t case_sym[$];
  rsp_item_t case_rsp[$];
  int case_info[string];

  // Sample stream state
  stream_mode_t stream_mode = STREAM_IDLE;
  stream_mode_t stream_request = STREAM_IDLE;
  bit stream_pending = 1'b0;
  int stream_line = 0;
  int valid_count = 0;
  bit line_valid_back1 = 1'b0;
  bit line_valid_back2 = 1'b0;
  int line_index_back1 = 0;
  int line_index_back2 = 0;
  real line_time_ns[int];

  // Output checking state
  bit outputs_checked = 1'b0;
  bit symbols_cut = 1'b0;
  sym_item_t sym_expect[$];
  int sym_next = 0;
  int symbols_seen = 0;
  int core_reset_edges = 0;
  int core_reset_fab_edges = 0;
  int fab_reset_edges = 0;
  int release_edges = 0;

  // Response checking state
  rsp_item_t rsp_expect[$];
  int rsp_next = 0;
  rsp_item_t resync_words[$];
  bit rsp_resync = 1'b0;
  bit rsp_open = 1'b0;
  logic [31:0] captured[$];
  ready_mode_t ready_mode = READY_RANDOM;
  int ready_allow = 0;
  bit out_held = 1'b0;
  logic out_held_last = 1'b0;
  logic [31:0] out_held_data = '0;
  bit ctl_case_done = 1'b0;
  int case_words_taken = 0;
  real rsp_time_ns[int];
  bit in_taken = 1'b0;
  bit in_lost = 1'b0;
  event fab_sampled;

  // Random numbers
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // Failure reporting
  function automatic void report(string text, inout int printed);
    if (printed < MAX_REPORTS)
      $display("[%0.3f ns] %s", $realtime, text);
    if (printed == MAX_REPORTS)
      $display("[%0.3f ns] further reports of this kind suppressed", $realtime);
    printed++;
  endfunction

  function automatic void check_failed(string text);
    errors++;
    report({"CHECK ", test_name, ": ", text}, check_reports);
  endfunction

  function automatic void mismatch(string text);
    mismatches++;
    report({"MISMATCH ", test_name, ": ", text}, mismatch_reports);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(FAB_PHASE_NS);
    forever begin
      fab_clk = ~fab_clk;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("[%0.3f ns] watchdog expired in %s at line %0d", $realtime, test_name, stream_line);
    $display("BENCH FAIL");
    $finish;
  end

  // Sample stream and symbol checks
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    check_symbol_outputs();

    // Keep the two lines before the next cycle, since a symbol follows its sample line by two cycles
    line_valid_back2 = line_valid_back1;
    line_index_back2 = line_index_back1;
    line_valid_back1 = stream_mode == STREAM_CASE && smp_valid;
    line_index_back1 = valid_count;
    if (stream_mode == STREAM_CASE) begin
      if (smp_valid)
        valid_count++;
      stream_line++;
    end

    if (stream_pending) begin
      stream_mode = stream_request;
      stream_pending = 1'b0;
      if (stream_request == STREAM_CASE) begin
        stream_line = 0;
        valid_count = 0;
      end
    end

    apply_stream_line();
  end

  function automatic void apply_stream_line();
    if (stream_mode == STREAM_CASE) begin
      line_time_ns[stream_line] = $realtime;
      if (stream_line < case_valid.size()) begin
        smp_valid <= case_valid[stream_line];
        smp_data <= case_data[stream_line];
      end else begin
        smp_valid <= 1'b0;
        smp_data <= '0;
      end
    end else if (stream_mode == STREAM_NOISE) begin
      smp_valid <= (free_noise || !core_rst_n) && random_below(4) != 0;
      smp_data <= {random_next(), random_next()};
    end else begin
      smp_valid <= 1'b0;
      smp_data <= '0;
    end
  endfunction

  function automatic void check_symbol_outputs();
    sym_item_t expected;

    if (!outputs_checked)
      return;

    if ($isunknown({sym_valid, sym_onu, sym_data})) begin
      check_failed($sformatf("unknown symbol output valid=%b onu=%h data=%h", sym_valid, sym_onu, sym_data));
      return;
    end

    if (!sym_valid) begin
      if (sym_data != '0 || sym_onu != '0)
        check_failed($sformatf("sym_data %h sym_onu %h not zero while sym_valid is low", sym_data, sym_onu));
      return;
    end

    if (core_reset_edges > RESET_QUIET_EDGES) begin
      check_failed($sformatf("sym_valid high %0d cycles into core reset", core_reset_edges));
      return;
    end

    if (symbols_cut)
      return;

    symbols_seen++;
    if (stream_mode != STREAM_CASE) begin
      mismatch($sformatf("symbol %h onu %h outside a case", sym_data, sym_onu));
      return;
    end

    if (!line_valid_back2)
      check_failed($sformatf("symbol not two cycles after a valid sample (%0d valid samples so far)", valid_count));

    if (sym_next >= sym_expect.size()) begin
      mismatch($sformatf("unexpected symbol after sample %0d: onu %h data %h", line_index_back2, sym_onu,
                         sym_data));
      return;
    end

    expected = sym_expect[sym_next];
    sym_next++;
    if (expected.count != line_index_back2 || expected.onu != sym_onu || expected.data != sym_data)
      mismatch($sformatf("symbol %0d: expected after sample %0d onu %h data %h, got after sample %0d onu %h data %h",
                         sym_next - 1, expected.count, expected.onu, expected.data, line_index_back2, sym_onu,
                         sym_data));
  endfunction

  // Fabric side checks and responses
  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      fab_reset_edges++;
    else
      fab_reset_edges = 0;
    if (!core_rst_n)
      core_reset_fab_edges++;
    else
      core_reset_fab_edges = 0;
    if (!core_rst_n || !fab_rst_n)
      release_edges = 0;
    else
      release_edges++;

    check_fabric_outputs();

    // A word taken while a reset port is low goes into the request FIFO that the reset empties
    in_taken = ctl_in_valid && ctl_in_ready === 1'b1;
    in_lost = in_taken && (!core_rst_n || !fab_rst_n);
    if (verbose && in_taken)
      $display("[%0.3f ns] ctl_in %0d %h", $realtime, ctl_in_last, ctl_in_data);

    if (ctl_out_valid === 1'b1 && ctl_out_ready) begin
      receive_word(ctl_out_last, ctl_out_data);
      if (ready_mode == READY_HOLD && ready_allow > 0)
        ready_allow--;
    end

    if (!fab_rst_n)
      ctl_out_ready <= 1'b0;
    else if (ready_mode == READY_HOLD)
      ctl_out_ready <= ready_allow > 0;
    else
      ctl_out_ready <= random_below(100) >= out_stall_percent;
    -> fab_sampled;
  end

  function automatic void check_fabric_outputs();
    if ((core_reset_fab_edges >= RESET_HANDSHAKE_EDGES || fab_reset_edges >= RESET_HANDSHAKE_EDGES) &&
        ctl_in_ready !== 1'b0)
      check_failed($sformatf("ctl_in_ready not low %0d fab_clk edges into core reset, %0d into fab reset",
                             core_reset_fab_edges, fab_reset_edges));

    if (!outputs_checked)
      return;

    if ($isunknown({ctl_in_ready, ctl_out_valid})) begin
      check_failed($sformatf("unknown fabric handshake ctl_in_ready=%b ctl_out_valid=%b", ctl_in_ready,
                             ctl_out_valid));
      return;
    end

    if (ctl_out_valid && $isunknown({ctl_out_last, ctl_out_data}))
      check_failed($sformatf("unknown response word last=%b data=%h", ctl_out_last, ctl_out_data));

    if (fab_reset_edges >= RESET_HANDSHAKE_EDGES && ctl_out_valid)
      check_failed($sformatf("ctl_out_valid high %0d cycles into fab reset", fab_reset_edges));

    // A word offered and not taken must stay on the port, whatever the core side does.
    if (out_held && fab_rst_n) begin
      if (!ctl_out_valid)
        check_failed($sformatf("ctl_out_valid dropped before word %h was taken", out_held_data));
      else if (ctl_out_data != out_held_data || ctl_out_last != out_held_last)
        check_failed($sformatf("response word changed from %h to %h before it was taken", out_held_data,
                               ctl_out_data));
    end
    out_held = fab_rst_n && ctl_out_valid && !ctl_out_ready;
    out_held_last = ctl_out_last;
    out_held_data = ctl_out_data;
  endfunction

  function automatic bit word_matches(rsp_item_t expected, logic last, logic [31:0] data);
    if (expected.last != last)
      return 1'b0;
    if (expected.any)
      return 1'b1;
    return data == expected.data || (expected.either && data == expected.other);
  endfunction

  function automatic string describe(rsp_item_t expected);
    if (expected.any)
      return $sformatf("%0d ........", expected.last);
    if (expected.either)
      return $sformatf("%0d %h|%h", expected.last, expected.data, expected.other);
    return $sformatf("%0d %h", expected.last, expected.data);
  endfunction

  function automatic void receive_word(logic last, logic [31:0] data);
    if (verbose)
      $display("[%0.3f ns] ctl_out %0d %h%s", $realtime, last, data, rsp_resync ? " (after reset)" : "");

    // After a reset, leftovers of earlier responses are allowed ahead of the next expected word.
    if (rsp_resync) begin
      if (rsp_open) begin
        if (resync_words.size() > 0 && word_matches(resync_words[0], last, data)) begin
          void'(resync_words.pop_front());
          rsp_open = !last;
          return;
        end
        if (last && data == CUT_RESPONSE_WORD) begin
          while (resync_words.size() > 0 && !resync_words[0].last)
            void'(resync_words.pop_front());
          if (resync_words.size() > 0)
            void'(resync_words.pop_front());
          rsp_open = 1'b0;
          return;
        end
        mismatch($sformatf("response %0d %h neither continues nor closes the cut response", last, data));
        rsp_open = !last;
        return;
      end
      if (rsp_next < rsp_expect.size() && word_matches(rsp_expect[rsp_next], last, data)) begin
        rsp_resync = 1'b0;
        resync_words.delete();
      end else if (resync_words.size() > 0 && word_matches(resync_words[0], last, data)) begin
        void'(resync_words.pop_front());
        rsp_open = !last;
        return;
      end else begin
        mismatch($sformatf("response %0d %h after reset matches no request", last, data));
        rsp_open = !last;
        return;
      end
    end

    if (rsp_next >= rsp_expect.size()) begin
      mismatch($sformatf("unexpected response word %0d %h", last, data));
      rsp_open = !last;
      return;
    end

    rsp_time_ns[rsp_next] = $realtime;
    if (!word_matches(rsp_expect[rsp_next], last, data))
      mismatch($sformatf("response word %0d: expected %s, got %0d %h", rsp_next, describe(rsp_expect[rsp_next]),
                         last, data));
    else if (rsp_expect[rsp_next].capture)
      captured.push_back(data);
    rsp_next++;
    rsp_open = !last;
  endfunction

  // Move the outstanding responses aside when a reset may cut them
  function automatic void begin_resync();
    while (rsp_next < rsp_expect.size()) begin
      resync_words.push_back(rsp_expect[rsp_next]);
      rsp_next++;
    end
    rsp_resync = 1'b1;
  endfunction

  // Expected response words
  function automatic void expect_item(bit last, logic [31:0] data, logic [31:0] other, bit any, bit capture);
    rsp_item_t item;
    item.last = last;
    item.data = data;
    item.other = other;
    item.either = data != other;
    item.any = any;
    item.capture = capture;
    rsp_expect.push_back(item);
  endfunction

  function automatic void expect_word(bit last, logic [31:0] data);
    expect_item(last, data, data, 1'b0, 1'b0);
  endfunction

  function automatic logic [31:0] read_header(logic [7:0] address);
    return {OP_REG_READ, 20'h0, address};
  endfunction

  function automatic logic [31:0] write_header(logic [7:0] address);
    return {OP_REG_WRITE, 20'h0, address};
  endfunction

  // Drive fabric inputs a quarter period after the edge, away from the DUT's sampling edge
  task automatic offer_word(bit last, logic [31:0] data);
    #(FAB_PERIOD_NS / 4.0);
    ctl_in_valid = 1'b1;
    ctl_in_last = last;
    ctl_in_data = data;
  endtask

  task automatic withdraw_word();
    #(FAB_PERIOD_NS / 4.0);
    ctl_in_valid = 1'b0;
    ctl_in_last = 1'b0;
    ctl_in_data = '0;
  endtask

  task automatic wait_accepted();
    do
      @(fab_sampled);
    while (!in_taken);
    withdraw_word();
  endtask

  // Offer a word as a reset falls, at once or once ready has dropped, and report whether it was lost.
  // A word held through the reset must be taken within the ready return time.
  task automatic send_held_word(bit last, logic [31:0] data, bit after_drop, output bit lost);
    if (after_drop)
      repeat (RESET_HANDSHAKE_EDGES - 1) @(posedge fab_clk);
    offer_word(last, data);
    do
      @(fab_sampled);
    while (!in_taken);
    lost = in_lost;
    if (!lost && release_edges > READY_RETURN_EDGES)
      check_failed($sformatf("held word taken %0d fab_clk edges after the reset, not within %0d", release_edges,
                             READY_RETURN_EDGES));
    withdraw_word();
  endtask

  task automatic send_word(bit last, logic [31:0] data);
    if (random_below(100) < ctl_gap_percent)
      repeat (1 + random_below(3)) @(posedge fab_clk);
    offer_word(last, data);
    wait_accepted();
  endtask

  // Expect the response at the edge that takes its header, unless a reset port was low at that edge
  task automatic read_expecting(logic [7:0] address, logic [31:0] value, logic [31:0] other, bit any,
                                bit capture);
    if (random_below(100) < ctl_gap_percent)
      repeat (1 + random_below(3)) @(posedge fab_clk);
    offer_word(1'b1, read_header(address));
    do
      @(fab_sampled);
    while (!in_taken);
    if (!in_lost) begin
      expect_word(1'b0, read_header(address));
      expect_item(1'b1, value, other, any, capture);
    end
    withdraw_word();
  endtask

  task automatic read_register(logic [7:0] address, logic [31:0] value);
    read_expecting(address, value, value, 1'b0, 1'b0);
  endtask

  task automatic read_register_capture(logic [7:0] address);
    read_expecting(address, '0, '0, 1'b1, 1'b1);
  endtask

  task automatic read_register_either(logic [7:0] address, logic [31:0] value, logic [31:0] other);
    read_expecting(address, value, other, 1'b0, 1'b1);
  endtask

  task automatic wait_responses(int limit_cycles);
    int cycles = 0;
    while ((rsp_next < rsp_expect.size() || rsp_resync) && cycles < limit_cycles) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (rsp_resync)
      check_failed("no response after the reset");
    while (rsp_next < rsp_expect.size()) begin
      mismatch($sformatf("missing response word %0d: expected %s", rsp_next, describe(rsp_expect[rsp_next])));
      rsp_next++;
    end
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic set_stream(stream_mode_t mode);
    stream_request = mode;
    stream_pending = 1'b1;
    wait (!stream_pending);
  endtask

  // Case files
  function automatic string case_path(string name, string file);
    return {case_root, "/", name, "/", file};
  endfunction

  function automatic int open_case_file(string name, string file);
    int fd;
    fd = $fopen(case_path(name, file), "r");
    if (fd == 0)
      check_failed({"cannot open ", case_path(name, file)});
    return fd;
  endfunction

  // Fail on a line that stopped the reading before the end of the file
  function automatic void close_case_file(int fd, string name, string file);
    if (!$feof(fd))
      check_failed({"unreadable line in ", case_path(name, file)});
    $fclose(fd);
  endfunction

  task automatic load_case(string name);
    int fd;
    int count;
    int value;
    string token;
    string other;
    logic [63:0] sample;
    logic [39:0] symbol;
    logic [7:0] onu;
    ctl_item_t ctl;
    sym_item_t sym;
    rsp_item_t rsp;
    int bar;

    case_valid.delete();
    case_data.delete();
    case_ctl.delete();
    case_sym.delete();
    case_rsp.delete();
    case_info.delete();

    // Read samples
    fd = open_case_file(name, "samples.txt");
    if (fd != 0) begin
      while ($fscanf(fd, "%d %h", value, sample) == 2) begin
        case_valid.push_back(value != 0);
        case_data.push_back(sample);
      end
      close_case_file(fd, name, "samples.txt");
    end

    // Read fabric input words and wait markers
    fd = open_case_file(name, "ctl_in.txt");
    if (fd != 0) begin
      while ($fscanf(fd, "%s", token) == 1) begin
        if (token == "W") begin
          count = $fscanf(fd, "%d", value);
          ctl.is_wait = 1'b1;
          ctl.wait_line = value;
          ctl.last = 1'b0;
          ctl.data = '0;
        end else begin
          count = $fscanf(fd, "%h", ctl.data);
          ctl.is_wait = 1'b0;
          ctl.wait_line = 0;
          ctl.last = token.atoi() != 0;
        end
        if (count != 1)
          check_failed({"bad line in ", case_path(name, "ctl_in.txt")});
        case_ctl.push_back(ctl);
      end
      close_case_file(fd, name, "ctl_in.txt");
    end

    // Read expected symbols
    fd = open_case_file(name, "expect_sym.txt");
    if (fd != 0) begin
      while ($fscanf(fd, "%d %h %h", value, onu, symbol) == 3) begin
        sym.count = value;
        sym.onu = onu;
        sym.data = symbol;
        case_sym.push_back(sym);
      end
      close_case_file(fd, name, "expect_sym.txt");
    end

    // Read expected responses, where a bar separates two accepted values
    fd = open_case_file(name, "expect_rsp.txt");
    if (fd != 0) begin
      while ($fscanf(fd, "%d %s", value, token) == 2) begin
        bar = -1;
        for (int i = 0; i < token.len(); i++)
          if (token[i] == "|")
            bar = i;
        rsp.last = value != 0;
        rsp.any = 1'b0;
        rsp.capture = 1'b0;
        if (bar < 0) begin
          rsp.data = token.atohex();
          rsp.other = rsp.data;
          rsp.either = 1'b0;
        end else begin
          other = token.substr(bar + 1, token.len() - 1);
          rsp.data = token.substr(0, bar - 1).atohex();
          rsp.other = other.atohex();
          rsp.either = 1'b1;
        end
        case_rsp.push_back(rsp);
      end
      close_case_file(fd, name, "expect_rsp.txt");
    end

    // Read case figures
    fd = open_case_file(name, "info.txt");
    if (fd != 0) begin
      while ($fscanf(fd, "%s %d", token, value) == 2)
        case_info[token] = value;
      close_case_file(fd, name, "info.txt");
    end

    if (case_valid.size() == 0)
      check_failed({"no samples in case ", name});
    $display("tb: case %s has %0d lines, %0d fabric words, %0d symbols, %0d response words", name,
             case_valid.size(), case_ctl.size(), case_sym.size(), case_rsp.size());
  endtask

  // Drive the case's fabric words in order
  task automatic drive_case_words();
    ctl_case_done = 1'b0;
    case_words_taken = 0;
    foreach (case_ctl[i]) begin
      if (case_ctl[i].is_wait) begin
        wait (stream_line >= case_ctl[i].wait_line);
      end else begin
        send_word(case_ctl[i].last, case_ctl[i].data);
        case_words_taken++;
      end
    end
    ctl_case_done = 1'b1;
  endtask

  // Start the case stream and its checks
  task automatic start_case();
    sym_expect = case_sym;
    sym_next = 0;
    foreach (case_rsp[i])
      rsp_expect.push_back(case_rsp[i]);
    ctl_case_done = 1'b0;
    set_stream(STREAM_CASE);
    fork
      drive_case_words();
    join_none
  endtask

  // Wait for every line, word, symbol and response of the case
  task automatic finish_case();
    int report_step;
    int limit;
    int seen;
    report_step = 5000;
    limit = case_valid.size();
    foreach (case_ctl[i])
      if (case_ctl[i].is_wait && case_ctl[i].wait_line > limit)
        limit = case_ctl[i].wait_line;
    limit += DRAIN_CYCLES;
    seen = sym_next + rsp_next;
    while (stream_line < case_valid.size() || !ctl_case_done || sym_next < sym_expect.size() ||
           rsp_next < rsp_expect.size()) begin
      @(posedge core_clk);
      if (stream_line % report_step == 0 && stream_line > 0)
        $display("tb: line %0d, %0d symbols checked", stream_line, sym_next);
      // Allow a slow read-back as long as words keep arriving
      if (sym_next + rsp_next != seen && stream_line + DRAIN_CYCLES > limit)
        limit = stream_line + DRAIN_CYCLES;
      seen = sym_next + rsp_next;
      if (stream_line > limit)
        break;
    end
    if (!ctl_case_done)
      check_failed("fabric words of the case not all accepted");
    while (sym_next < sym_expect.size()) begin
      mismatch($sformatf("missing symbol %0d: expected after sample %0d onu %h data %h", sym_next,
                         sym_expect[sym_next].count, sym_expect[sym_next].onu, sym_expect[sym_next].data));
      sym_next++;
    end
    wait_responses(100);
  endtask

  // Resets
  task automatic power_on_reset(bit minimum);
    outputs_checked = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    if (minimum) begin
      pulse_both_resets();
    end else begin
      #(40 * FAB_PERIOD_NS);
      fab_rst_n = 1'b1;
      #(3.1 * period_ns);
      core_rst_n = 1'b1;
    end
    outputs_checked = 1'b1;
    wait_core_cycles(LEAD_IN_CYCLES);
    $display("tb: resets released");
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset();
    fab_rst_n = 1'b0;
    #(FAB_RESET_CYCLES * FAB_PERIOD_NS);
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_core_reset();
      pulse_fab_reset();
    join
  endtask

  function automatic string describe_take(bit lost);
    if (lost)
      return "taken in the reset";
    return "held through the reset";
  endfunction

  // Pulse the core reset (0), the fab reset (1) or both (2)
  task automatic pulse_reset(int kind);
    if (kind == 0)
      pulse_core_reset();
    else if (kind == 1)
      pulse_fab_reset();
    else
      pulse_both_resets();
  endtask

  // Offer a read as the reset falls, and expect its response unless the header was lost in the reset
  task automatic read_through_reset(int kind, logic [7:0] address, logic [31:0] value, bit after_drop);
    bit lost;
    fork
      pulse_reset(kind);
      send_held_word(1'b1, read_header(address), after_drop, lost);
    join
    if (!lost) begin
      expect_word(1'b0, read_header(address));
      expect_word(1'b1, value);
    end
    $display("tb: read of register %h %s", address, describe_take(lost));
  endtask

  // Stop checking symbols until the core side has been reset
  function automatic void cut_symbols();
    symbols_cut = 1'b1;
    sym_expect.delete();
    sym_next = 0;
    stream_request = STREAM_NOISE;
    stream_pending = 1'b1;
  endfunction

  // Drop the rest of an open response, because the scheduler restarts with the fabric side
  function automatic void forget_open_response();
    if (rsp_open) begin
      while (resync_words.size() > 0 && !resync_words[0].last)
        void'(resync_words.pop_front());
      if (resync_words.size() > 0)
        void'(resync_words.pop_front());
    end
    rsp_open = 1'b0;
  endfunction

  // Take one response word, hold the next, and open a register write
  task automatic open_traffic(logic [7:0] cut_address);
    int cycles;
    ready_mode = READY_HOLD;
    ready_allow = 1;
    read_register(REG_ID, ID_VALUE);
    read_register(REG_LAMBDA, LAMBDA_RESET);
    send_word(1'b0, write_header(cut_address));
    cycles = 0;
    while (ready_allow > 0 && cycles < 500) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (ready_allow > 0)
      check_failed("no response to cut");
  endtask

  function automatic void release_traffic();
    ready_mode = READY_RANDOM;
    ready_allow = 0;
  endfunction

  // Send a packet as the scheduler does, which drops a started packet when its own side is reset.
  // A word taken at the edge that shows the reset still counts as sent, and is lost.
  task automatic send_packet(logic [31:0] words[$], output bit delivered, output real first_ns, output real last_ns,
                             output bit lost);
    int index;
    bit started;
    index = 0;
    started = 1'b0;
    delivered = 1'b0;
    first_ns = 0.0;
    last_ns = 0.0;
    lost = 1'b0;
    while (index < words.size()) begin
      offer_word(index == words.size() - 1, words[index]);
      forever begin
        @(fab_sampled);
        if (in_taken) begin
          if (!started)
            first_ns = $realtime;
          last_ns = $realtime;
          lost |= in_lost;
          started = 1'b1;
          index++;
        end
        if (!fab_rst_n) begin
          withdraw_word();
          wait (fab_rst_n);
          if (started)
            return;
          break;
        end
        if (in_taken) begin
          withdraw_word();
          break;
        end
      end
    end
    delivered = 1'b1;
  endtask

  // Runs
  task automatic run_case(string name);
    power_on_reset(1'b0);
    load_case(name);
    start_case();
    finish_case();
  endtask

  task automatic run_workload();
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    real ratio;
    int payload;
    int overruns;

    run_case("workload");

    read_register_capture(REG_RLS_OVERRUNS);
    wait_responses(1000);
    overruns = -1;
    if (captured.size() > 0)
      overruns = int'(captured.pop_back());
    else
      check_failed("RLS overrun register not read");

    payload = count_payload_cycles();
    if (!case_info.exists("payload_symbols") || case_info["payload_symbols"] != payload)
      check_failed($sformatf("descriptors carry %0d payload cycles, info.txt disagrees", payload));
    ratio = payload > 0 ? real'(symbols_seen) / real'(payload) : 0.0;

    load_start = window_time("load_start_cycle");
    load_end = window_time("load_end_cycle");
    idle_start = window_time("idle_start_cycle");
    idle_end = window_time("idle_end_cycle");

    $display("FIGURE payload_symbols_per_valid_cycle %0.4f", ratio);
    $display("FIGURE rls_overruns %0d", overruns);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // Count the valid input cycles inside the payload of every descriptor sent
  function automatic int count_payload_cycles();
    int starts[$];
    int lengths[$];
    int word;
    int index;
    int total;

    word = 0;
    foreach (case_ctl[i]) begin
      if (case_ctl[i].is_wait)
        continue;
      if (word == 0 && case_ctl[i].data[31:28] == OP_DESCRIPTOR) begin
        starts.push_back(int'(next_word(i, 1)));
        lengths.push_back(int'(next_word(i, 2) & 32'hFFFF));
      end
      word = case_ctl[i].last ? 0 : word + 1;
    end

    index = 0;
    total = 0;
    foreach (case_valid[line]) begin
      if (!case_valid[line])
        continue;
      foreach (starts[b])
        if (index - starts[b] >= 48 && index - starts[b] < 48 + lengths[b])
          total++;
      index++;
    end
    return total;
  endfunction

  // Find the packet word that follows a header, skipping wait markers
  function automatic logic [31:0] next_word(int header, int offset);
    int found = 0;
    for (int i = header + 1; i < case_ctl.size(); i++) begin
      if (case_ctl[i].is_wait)
        continue;
      found++;
      if (found == offset)
        return case_ctl[i].data;
    end
    return '0;
  endfunction

  function automatic real window_time(string key);
    if (!case_info.exists(key)) begin
      check_failed({"info.txt gives no ", key});
      return 0.0;
    end
    if (!line_time_ns.exists(case_info[key])) begin
      check_failed({"stream never reached ", key});
      return 0.0;
    end
    return line_time_ns[case_info[key]];
  endfunction

  task automatic run_registers();
    power_on_reset(1'b0);
    $display("tb: reading reset values");
    read_register(REG_ID, ID_VALUE);
    read_register(REG_STEP, STEP_RESET);
    read_register(REG_LAMBDA, LAMBDA_RESET);
    for (int address = REG_VALID_COUNT; address <= REG_LAST_COUNTER; address++)
      read_register(8'(address), '0);
    for (int address = REG_WINDOW; address < REG_WINDOW + 16; address++)
      read_register(8'(address), '0);
    read_register(REG_UNMAPPED, '0);
    wait_responses(1000);
    load_case("registers");
    start_case();
    finish_case();
  endtask

  task automatic wait_line(int line);
    while (stream_line < line)
      @(posedge core_clk);
  endtask

  task automatic start_after_reset_case();
    power_on_reset(test_name == "reset_both");
    load_case("after_reset");
    start_case();
    wait (ctl_case_done);
    wait_responses(2000);
  endtask

  task automatic replay_case();
    wait_core_cycles(LEAD_IN_CYCLES);
    $display("tb: replaying the case from line 0");
    start_case();
    finish_case();
  endtask

  task automatic run_reset_core();
    bit lost;
    start_after_reset_case();
    wait_line(case_valid.size() / 3 + random_below(case_valid.size() / 3));

    // Cut a register write after its header, with a response half delivered
    $display("tb: core reset at line %0d in mid-packet", stream_line);
    open_traffic(REG_STEP);
    begin_resync();
    cut_symbols();
    // Keep every reset port fall off the fab_clk edge, where the bench's edge count would race the
    // synchronizer flops.
    #((1 + random_below(999)) * period_ns / 1000.0);
    fork
      pulse_core_reset();
      send_held_word(1'b1, read_header(REG_VALID_COUNT), 1'b0, lost);
    join
    set_stream(STREAM_IDLE);
    symbols_cut = 1'b0;
    release_traffic();

    // The last word is lost with the FIFO or discarded, and either way the next packet must go through
    $display("tb: last word of the cut packet %s", describe_take(lost));
    read_register(REG_STEP, STEP_RESET);
    wait_responses(2000);
    replay_case();

    // Cut a register write again and offer its last word once ready has dropped
    $display("tb: core reset in mid-packet with the last word held");
    send_word(1'b0, write_header(REG_STEP));
    begin_resync();
    cut_symbols();
    #((1 + random_below(999)) * period_ns / 1000.0);
    fork
      pulse_core_reset();
      send_held_word(1'b1, read_header(REG_VALID_COUNT), 1'b1, lost);
    join
    set_stream(STREAM_IDLE);
    symbols_cut = 1'b0;
    read_register(REG_STEP, STEP_RESET);
    wait_responses(2000);

    // Hold a fresh read through a reset between packets
    $display("tb: core reset between packets");
    begin_resync();
    cut_symbols();
    #((1 + random_below(999)) * period_ns / 1000.0);
    read_through_reset(0, REG_ID, ID_VALUE, 1'b1);
    set_stream(STREAM_IDLE);
    symbols_cut = 1'b0;
    wait_responses(2000);

    // Offer a fresh read as the reset falls
    $display("tb: core reset between packets with the read offered at once");
    begin_resync();
    cut_symbols();
    #((1 + random_below(999)) * period_ns / 1000.0);
    read_through_reset(0, REG_LAMBDA, LAMBDA_RESET, 1'b0);
    set_stream(STREAM_IDLE);
    symbols_cut = 1'b0;
    read_register(REG_ID, ID_VALUE);
    wait_responses(2000);
    wait_core_cycles(LEAD_IN_CYCLES);
  endtask

  task automatic run_reset_fab();
    start_after_reset_case();
    wait_line(case_valid.size() / 3 + random_below(case_valid.size() / 3));

    // Cut a register write after its header and offer a fresh read through the reset
    $display("tb: fab reset at line %0d in mid-packet", stream_line);
    open_traffic(REG_STEP);
    begin_resync();
    #((1 + random_below(999)) * FAB_PERIOD_NS / 1000.0);
    read_through_reset(1, REG_STEP, STEP_RESET, 1'b0);
    forget_open_response();
    release_traffic();
    read_register(REG_ID, ID_VALUE);
    wait_responses(2000);

    // Hold a fresh read through a reset between packets
    $display("tb: fab reset between packets");
    begin_resync();
    #((1 + random_below(999)) * FAB_PERIOD_NS / 1000.0);
    read_through_reset(1, REG_ID, ID_VALUE, 1'b1);
    wait_responses(2000);

    // The core side never stopped, so the case must finish exactly
    $display("tb: finishing the case after the fab resets");
    finish_case();
  endtask

  task automatic run_reset_both();
    start_after_reset_case();
    wait_line(random_below(case_valid.size()));

    $display("tb: both resets at line %0d in mid-packet", stream_line);
    open_traffic(REG_STEP);
    begin_resync();
    cut_symbols();
    #((1 + random_below(999)) * FAB_PERIOD_NS / 1000.0);
    read_through_reset(2, REG_STEP, STEP_RESET, 1'b0);
    forget_open_response();
    set_stream(STREAM_IDLE);
    symbols_cut = 1'b0;
    release_traffic();
    read_register(REG_ID, ID_VALUE);
    wait_responses(2000);

    // Hold a fresh read through both resets between packets
    $display("tb: both resets between packets");
    begin_resync();
    cut_symbols();
    #((1 + random_below(999)) * FAB_PERIOD_NS / 1000.0);
    read_through_reset(2, REG_ID, ID_VALUE, 1'b1);
    set_stream(STREAM_IDLE);
    symbols_cut = 1'b0;
    wait_responses(2000);
    replay_case();
  endtask

  // Sweep each reset across a register write and a read crossing both ways
  task automatic run_reset_cdc();
    logic [31:0] packet[$];
    logic [31:0] step_now;
    logic [31:0] step_value;
    logic [31:0] allowed;
    logic [31:0] other;
    real first_ns;
    real last_ns;
    real assert_ns;
    bit delivered;
    bit lost;
    int kind;
    int points;

    power_on_reset(1'b0);
    free_noise = 1'b1;
    set_stream(STREAM_NOISE);
    ctl_gap_percent = 0;
    step_now = STEP_RESET;
    points = 80;
    for (int i = 0; i < 3 * points; i++) begin
      kind = i % 3;
      step_value = 32'(1 + i % 9);
      if (i % 30 == 0)
        $display("tb: reset sweep point %0d of %0d", i, 3 * points);

      // Launch the round trip and a reset into it
      wait_core_cycles(1 + random_below(2));
      packet.delete();
      packet.push_back(write_header(REG_STEP));
      packet.push_back(step_value);
      assert_ns = 0.0;
      fork
        begin
          send_packet(packet, delivered, first_ns, last_ns, lost);
          read_register(REG_LAMBDA, LAMBDA_RESET);
        end
        begin
          #(0.2 + (i / 3) * 0.77);
          assert_ns = $realtime;
          begin_resync();
          pulse_reset(kind);
          if (kind != 0)
            forget_open_response();
        end
      join

      // Work out which step values the write may have left
      if (!delivered || first_ns < assert_ns || lost) begin
        allowed = kind == 1 ? step_now : STEP_RESET;
        other = delivered && kind == 1 && last_ns < assert_ns ? step_value : allowed;
      end else begin
        allowed = step_value;
        other = step_value;
      end

      // Both reads must succeed after the reset
      read_register(REG_ID, ID_VALUE);
      read_register_either(REG_STEP, allowed, other);
      wait_responses(2000);
      if (captured.size() > 0)
        step_now = captured.pop_back();
    end
    set_stream(STREAM_IDLE);
  endtask

  function automatic int info_value(string key);
    if (!case_info.exists(key)) begin
      check_failed({"info.txt gives no ", key});
      return 0;
    end
    return case_info[key];
  endfunction

  // Fill the descriptor queue and read behind a descriptor that waits for it
  task automatic run_queue_read();
    int base;
    int response;
    int line;
    int stall_words;

    power_on_reset(1'b0);
    load_case("queue_read");
    base = rsp_expect.size();
    start_case();

    // Requests behind the waiting descriptor must back up to ctl_in
    stall_words = info_value("stall_words");
    wait_line(info_value("stall_line"));
    if (case_words_taken >= stall_words)
      check_failed($sformatf("ctl_in took all %0d words while the descriptor queue was full", stall_words));
    else
      $display("tb: ctl_in stalled after %0d of %0d words while the descriptor queue was full", case_words_taken,
               stall_words);
    finish_case();

    // Every read behind a waiting descriptor is answered only after the queue frees
    for (int held = 0; held < info_value("held_reads"); held++) begin
      response = base + info_value($sformatf("held_response_%0d", held));
      line = info_value($sformatf("held_%0d_line", held));
      if (!rsp_time_ns.exists(response) || !line_time_ns.exists(line))
        check_failed($sformatf("read %0d behind a waiting descriptor never answered", held));
      else if (rsp_time_ns[response] <= line_time_ns[line])
        check_failed($sformatf("read %0d behind a waiting descriptor answered at %0.3f ns, before line %0d (%0.3f ns)",
                               held, rsp_time_ns[response], line, line_time_ns[line]));
      else
        $display("tb: read %0d behind a waiting descriptor answered %0.1f ns after its queue freed", held,
                 rsp_time_ns[response] - line_time_ns[line]);
    end
  endtask

  // Send the words of one case packet, from its first word to the word with last
  task automatic send_case_packet(int first, output int next);
    next = first;
    while (next < case_ctl.size()) begin
      if (!case_ctl[next].is_wait) begin
        send_word(case_ctl[next].last, case_ctl[next].data);
        if (case_ctl[next].last) begin
          next++;
          return;
        end
      end
      next++;
    end
  endtask

  // Move a fabric reset across the check of a descriptor that waits for a full queue
  task automatic run_reset_check();
    int descriptors[$];
    int next;
    int tail;
    int points;
    int line;
    int accepted;
    logic [31:0] seen;
    bit kept;
    bit kept_before;
    int kept_points;
    real offset;
    real reset_ns;
    real fab_phase;
    string outcome;

    power_on_reset(1'b0);
    load_case("reset_check");

    // Find the descriptors and the packets after them
    foreach (case_ctl[i]) begin
      if (case_ctl[i].is_wait)
        continue;
      if ((i == 0 || case_ctl[i - 1].is_wait || case_ctl[i - 1].last) && case_ctl[i].data[31:28] == OP_DESCRIPTOR)
        descriptors.push_back(i);
    end
    points = info_value("reset_points");
    if (points < 2 || descriptors.size() != points + 4) begin
      check_failed($sformatf("case has %0d descriptors for %0d reset points", descriptors.size(), points));
      return;
    end
    tail = descriptors[descriptors.size() - 1];
    while (case_ctl[tail].is_wait || !case_ctl[tail].last)
      tail++;
    tail++;

    sym_expect = case_sym;
    sym_next = 0;
    set_stream(STREAM_CASE);

    // Fill the queue and leave the fifth descriptor waiting
    for (int number = 0; number < 5; number++)
      send_case_packet(descriptors[number], next);
    accepted = 4;
    kept_before = 1'b0;
    kept_points = 0;

    for (int point = 0; point < points; point++) begin
      // Assert the fabric reset from two cycles before the line that frees the queue to ten cycles after it.
      // Lines follow one per core_clk cycle, so the time is counted from a line already applied.
      line = info_value($sformatf("check_%0d_line", point));
      wait_line(line - 4);
      offset = real'(point) - 2.0 + real'(1 + random_below(998)) / 1000.0;
      reset_ns = line_time_ns[line - 4] + (4.0 + offset) * period_ns;

      // Keep the reset port fall off the fab_clk edges
      fab_phase = (reset_ns - FAB_PHASE_NS) / (FAB_PERIOD_NS / 2.0);
      fab_phase -= $floor(fab_phase);
      if (fab_phase < 0.01 || fab_phase > 0.99)
        reset_ns += 0.02;
      #(reset_ns - $realtime);
      pulse_fab_reset();

      // The descriptor either was decided before the parser restarted or is lost with it
      read_register_either(REG_ACCEPTED, 32'(accepted), 32'(accepted + 1));
      wait_responses(2000);
      seen = captured.size() > 0 ? captured.pop_back() : 32'(accepted);
      kept = seen == 32'(accepted + 1);
      outcome = kept ? "accepted" : "lost, sent again";
      $display("tb: reset point %0d, fab_rst_n fell %0.2f core_clk cycles after queue line %0d: descriptor %s",
               point, offset, line, outcome);
      if (!kept && kept_before)
        check_failed($sformatf("descriptor lost by a fab reset %0.2f cycles after its queue freed, %s", offset,
                               "though an earlier reset kept one"));
      kept_before |= kept;
      kept_points += kept;
      accepted++;
      if (!kept) begin
        send_case_packet(descriptors[4 + point], next);
        read_register(REG_ACCEPTED, 32'(accepted));
        wait_responses(2000);
      end
      if (5 + point < descriptors.size())
        send_case_packet(descriptors[5 + point], next);
    end
    if (kept_points == 0 || kept_points == points)
      check_failed($sformatf("the resets kept %0d of %0d descriptors, so none landed at the decision", kept_points,
                             points));

    // Read the counters once the case has run
    foreach (case_rsp[i])
      rsp_expect.push_back(case_rsp[i]);
    for (int i = tail; i < case_ctl.size(); i++) begin
      if (case_ctl[i].is_wait)
        wait (stream_line >= case_ctl[i].wait_line);
      else
        send_word(case_ctl[i].last, case_ctl[i].data);
    end
    ctl_case_done = 1'b1;
    finish_case();
  endtask

  // Run one named test
  task automatic run_test(string name);
    test_name = name;
    case (name)
      "workload": run_workload();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "reset_both": run_reset_both();
      "reset_cdc": run_reset_cdc();
      "queue_read": run_queue_read();
      "reset_check": run_reset_check();
      "gaps", "tracking", "window", "warm_fail", "descriptors", "counters", "corner": run_case(name);
      default: check_failed({"unknown test ", name});
    endcase
  endtask

  initial begin
    string tests;
    int first;

    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("stall=%d", out_stall_percent));
    void'($value$plusargs("gap=%d", ctl_gap_percent));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    $display("tb: run %s, seed %0d, core_clk %0.3f ns", tests, seed, period_ns);

    // Run a comma-separated list of tests in order
    first = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        run_test(tests.substr(first, i - 1));
        first = i + 1;
      end
    end

    wait_core_cycles(20);
    $display("FIGURE mismatches %0d", mismatches);
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else begin
      $display("tb: %0d check failures, %0d mismatches", errors, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
