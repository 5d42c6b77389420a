// Four-state reset check
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.888;
  localparam real FAB_PERIOD = 2.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int PHASE_CYCLES = 900;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [63:0] smp_data = 'x;
  logic        ctl_in_valid = 1'b0;
  logic        ctl_in_last = 1'bx;
  logic [31:0] ctl_in_data = 'x;
  logic        ctl_out_ready = 1'b1;
  logic [16:0] scan_in = '0;

  wire         sym_valid;
  wire  [39:0] sym_data;
  wire  [7:0]  sym_onu;
  wire         ctl_in_ready;
  wire         ctl_out_valid;
  wire         ctl_out_last;
  wire  [31:0] ctl_out_data;
  wire  [16:0] scan_out;

  trenchet_beq dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_onu      (sym_onu),
    .ctl_in_valid (ctl_in_valid),
    .ctl_in_last  (ctl_in_last),
    .ctl_in_data  (ctl_in_data),
    .ctl_in_ready (ctl_in_ready),
    .ctl_out_valid(ctl_out_valid),
    .ctl_out_last (ctl_out_last),
    .ctl_out_data (ctl_out_data),
    .ctl_out_ready(ctl_out_ready),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  logic checking = 1'b0;
  int   core_errors = 0;
  int   fab_errors = 0;
  int   responses = 0;
  int   failures = 0;
  int   symbols = 0;

  // Check symbol outputs at every core edge
  always @(posedge core_clk) begin
    if (checking) begin
      if (sym_valid !== 1'b0 && sym_valid !== 1'b1) begin
        core_errors++;
        if (core_errors <= 10)
          $display("reset-x: %0.3f ns sym_valid is %b", $realtime, sym_valid);
      end else if (sym_valid === 1'b0 && (sym_data !== '0 || sym_onu !== '0)) begin
        core_errors++;
        if (core_errors <= 10)
          $display("reset-x: %0.3f ns sym_valid is 0 but sym_data %h sym_onu %h", $realtime, sym_data, sym_onu);
      end
      if (sym_valid === 1'b1)
        symbols++;
    end
  end

  // Check fabric outputs at every fabric edge
  // Reduce the bits with XOR because $isunknown on a concatenation of nets is wrong in Icarus.
  always @(posedge fab_clk) begin
    if (checking) begin
      if ((^{ctl_in_ready, ctl_out_valid, ctl_out_last}) === 1'bx) begin
        fab_errors++;
        if (fab_errors <= 10)
          $display("reset-x: %0.3f ns ctl_in_ready %b ctl_out_valid %b ctl_out_last %b",
                   $realtime, ctl_in_ready, ctl_out_valid, ctl_out_last);
      end
      if (ctl_out_valid === 1'b1 && ctl_out_ready === 1'b1)
        responses++;
    end
  end

  // Run the sample stream from the start, with X data in every cycle without valid
  // The dispersion stage gives no promise about data outside valid, so X must not leak from it.
  initial begin
    int cycle;
    cycle = 0;
    forever begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4);
      smp_valid = (cycle % 8) != 7;
      smp_data = smp_valid ? {$urandom, $urandom} : 'x;
      cycle++;
    end
  end

  // Send one request packet of up to three words
  task automatic send(input int length, input logic [95:0] words, input string name);
    for (int index = 0; index < length; index++) begin
      @(posedge fab_clk);
      #(FAB_PERIOD / 4);
      ctl_in_valid = 1'b1;
      ctl_in_last = index == length - 1;
      ctl_in_data = words[32*index +: 32];
      do @(posedge fab_clk); while (ctl_in_ready !== 1'b1);
      #(FAB_PERIOD / 4);
      ctl_in_valid = 1'b0;
      ctl_in_last = 1'bx;
      ctl_in_data = 'x;
    end
    $display("reset-x: %0.3f ns %s sent", $realtime, name);
  endtask

  // Read the ID register and wait for its two response words
  task automatic read_id(input string phase);
    int taken;
    taken = responses;
    send(1, 96'h3000_0000, "ID read");
    repeat (60) @(posedge fab_clk);
    if (responses - taken != 2) begin
      failures++;
      $display("reset-x: FAIL %s: expected 2 response words to the ID read, saw %0d", phase, responses - taken);
    end
  endtask

  // Hold each reset port low for its minimum length
  task automatic reset_core;
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_fab;
    @(posedge fab_clk);
    #(FAB_PERIOD / 4);
    fab_rst_n = 1'b0;
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    #(FAB_PERIOD / 4);
    fab_rst_n = 1'b1;
  endtask

  // Report a phase and run traffic after it
  task automatic after_reset(input string phase, input logic start_burst);
    int core_before;
    int fab_before;
    core_before = core_errors;
    fab_before = fab_errors;
    $display("reset-x: %0.3f ns %s released, checking", $realtime, phase);

    // Start a burst at input index 400 so that the datapath is busy at the next reset
    if (start_burst)
      send(3, {32'd1488, 32'd400, 32'h1ab0_1000}, "descriptor");
    repeat (4) @(posedge fab_clk);
    read_id(phase);
    repeat (PHASE_CYCLES) @(posedge core_clk);
    $display("reset-x: %s: %0d core_clk and %0d fab_clk checks failed", phase,
             core_errors - core_before, fab_errors - fab_before);
  endtask

  initial begin
    // Both resets from power-up, with every register unknown
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        #(FAB_PERIOD / 4);
        fab_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    after_reset("power-up reset", 1'b1);

    // Each reset alone in mid-burst, then both together
    reset_core();
    after_reset("core_rst_n alone", 1'b0);
    reset_fab();
    after_reset("fab_rst_n alone", 1'b0);
    fork
      reset_core();
      reset_fab();
    join
    after_reset("both resets", 1'b0);

    // Judge the run
    $display("reset-x: %0d core_clk checks failed, %0d fab_clk checks failed, %0d response words, %0d symbols",
             core_errors, fab_errors, responses, symbols);
    if (core_errors != 0 || fab_errors != 0)
      $display("reset-x: FAIL control outputs unknown or symbol data not cleared");
    if (core_errors == 0 && fab_errors == 0 && failures == 0)
      $display("reset-x: PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20 * (CORE_RESET_CYCLES + 4 * PHASE_CYCLES) * CORE_PERIOD);
    $display("reset-x: FAIL timed out");
    $finish;
  end

endmodule
