// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;
  wire         sym_valid;
  wire  [39:0] sym_data;
  wire  [7:0]  sym_onu;
  wire         ctl_in_ready;
  wire         ctl_out_valid;
  wire         ctl_out_last;
  wire  [31:0] ctl_out_data;

  // Scan mode with resets held off, as the tester drives it
  trenchet_beq dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .fab_clk      (clk),
    .fab_rst_n    (1'b1),
    .smp_valid    (1'b0),
    .smp_data     (64'h0),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_onu      (sym_onu),
    .ctl_in_valid (1'b0),
    .ctl_in_last  (1'b0),
    .ctl_in_data  (32'h0),
    .ctl_in_ready (ctl_in_ready),
    .ctl_out_valid(ctl_out_valid),
    .ctl_out_last (ctl_out_last),
    .ctl_out_data (ctl_out_data),
    .ctl_out_ready(1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [16:0] pattern [0:65535];
  int          cycles;
  int          trace;
  string       pattern_file;
  string       trace_file;

  // Shift the pattern and record every chain output
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan-shift: FAIL missing +pattern, +trace or +cycles");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    $display("scan-shift: shifting %0d cycles at %0.1f ns", cycles, PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 2000 == 0)
        $display("scan-shift: cycle %0d", cycle);
    end
    $fclose(trace);
    $display("scan-shift: done");
    $finish;
  end

endmodule
