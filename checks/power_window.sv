// Workload activity windows
`timescale 1ns/1ps

// Record the ports of the bench's dut through the workload
module power_capture;

  wire [1:0] clocks = {trenchet_beq_tb.dut.fab_clk, trenchet_beq_tb.dut.core_clk};
  wire [120:0] data = {trenchet_beq_tb.dut.core_rst_n, trenchet_beq_tb.dut.fab_rst_n,
                       trenchet_beq_tb.dut.smp_valid, trenchet_beq_tb.dut.smp_data,
                       trenchet_beq_tb.dut.ctl_in_valid, trenchet_beq_tb.dut.ctl_in_last,
                       trenchet_beq_tb.dut.ctl_in_data, trenchet_beq_tb.dut.ctl_out_ready,
                       trenchet_beq_tb.dut.scan_en, trenchet_beq_tb.dut.scan_mode, trenchet_beq_tb.dut.scan_in};
  wire [100:0] outputs = {trenchet_beq_tb.dut.sym_valid, trenchet_beq_tb.dut.sym_data, trenchet_beq_tb.dut.sym_onu,
                          trenchet_beq_tb.dut.ctl_in_ready, trenchet_beq_tb.dut.ctl_out_valid,
                          trenchet_beq_tb.dut.ctl_out_last, trenchet_beq_tb.dut.ctl_out_data,
                          trenchet_beq_tb.dut.scan_out};

  string file_name;
  integer file = 0;

  initial
    if ($value$plusargs("capture=%s", file_name)) begin
      file = $fopen(file_name, "w");
      if (file == 0)
        $display("power-capture: FAIL cannot write %s", file_name);
    end

  // Write one line for each change, in ps
  // The time goes through a real variable, because Verilator rounds $realtime to the time unit inside
  // a longer expression.
  real now_ns;
  always @(clocks or data or outputs)
    if (file != 0) begin
      now_ns = $realtime;
      $fwrite(file, "%0d %h %h %h\n", $rtoi(now_ns * 1000.0 + 0.5), clocks, data, outputs);
    end

  final
    if (file != 0)
      $fclose(file);

endmodule

// Drive the netlist from a capture and dump one window of it
module power_replay;

  logic [1:0] clocks = '0;
  logic [120:0] data = '0;

  wire core_clk;
  wire fab_clk;
  wire core_rst_n;
  wire fab_rst_n;
  wire smp_valid;
  wire [63:0] smp_data;
  wire ctl_in_valid;
  wire ctl_in_last;
  wire [31:0] ctl_in_data;
  wire ctl_out_ready;
  wire scan_en;
  wire scan_mode;
  wire [16:0] scan_in;
  wire sym_valid;
  wire [39:0] sym_data;
  wire [7:0] sym_onu;
  wire ctl_in_ready;
  wire ctl_out_valid;
  wire ctl_out_last;
  wire [31:0] ctl_out_data;
  wire [16:0] scan_out;

  assign {fab_clk, core_clk} = clocks;
  assign {core_rst_n, fab_rst_n, smp_valid, smp_data, ctl_in_valid, ctl_in_last, ctl_in_data, ctl_out_ready, scan_en,
          scan_mode, scan_in} = data;
  wire [100:0] outputs = {sym_valid, sym_data, sym_onu, ctl_in_ready, ctl_out_valid, ctl_out_last, ctl_out_data,
                          scan_out};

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

  string capture_name;
  string vcd_name;
  real start_ns;
  real end_ns;
  integer file;
  integer status;
  longint records = 0;
  longint mismatches = 0;
  longint now_ps = 0;
  longint time_ps;
  logic [1:0] record_clocks;
  logic [120:0] record_data;
  logic [100:0] record_outputs;
  logic [100:0] expected;
  longint next_time;
  logic [1:0] next_clocks;
  logic [120:0] next_data;
  logic [100:0] next_outputs;

  // Replay the capture
  // Each time step takes its last record, which holds the settled ports. Clocks change at the recorded
  // time and every other input 1 ps later, because the bench drives its data with nonblocking
  // assignments at the clock edge and the netlist must sample the old value there.
  initial begin
    if (!($value$plusargs("capture=%s", capture_name) && $value$plusargs("window_start_ns=%f", start_ns)
          && $value$plusargs("window_end_ns=%f", end_ns) && $value$plusargs("vcd=%s", vcd_name))) begin
      $display("power-replay: FAIL give +capture, +window_start_ns, +window_end_ns and +vcd");
      $finish;
    end
    file = $fopen(capture_name, "r");
    if (file == 0) begin
      $display("power-replay: FAIL cannot read %s", capture_name);
      $finish;
    end
    status = $fscanf(file, "%d %h %h %h\n", next_time, next_clocks, next_data, next_outputs);
    while (status == 4) begin
      time_ps = next_time;
      record_clocks = next_clocks;
      record_data = next_data;
      record_outputs = next_outputs;
      status = $fscanf(file, "%d %h %h %h\n", next_time, next_clocks, next_data, next_outputs);
      while (status == 4 && next_time == time_ps) begin
        record_clocks = next_clocks;
        record_data = next_data;
        record_outputs = next_outputs;
        status = $fscanf(file, "%d %h %h %h\n", next_time, next_clocks, next_data, next_outputs);
      end

      // Compare the outputs that the last step left
      if (records > 0 && outputs != expected) begin
        if (mismatches < 5)
          $display("power-replay: outputs %h, captured %h, before %0d ps", outputs, expected, time_ps);
        mismatches++;
      end

      #((time_ps - now_ps) / 1000.0);
      clocks = record_clocks;
      #0.001;
      data = record_data;
      now_ps = time_ps + 1;
      expected = record_outputs;
      records++;
    end
    $display("power-replay: FAIL the capture ends at %0d ps, before the window ends", now_ps);
    $finish;
  end

  // Dump the window
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("vcd=%s", vcd_name)) begin
      #(start_ns);
      $display("power-replay: dumping from %0.3f ns to %0.3f ns into %s", start_ns, end_ns, vcd_name);
      $dumpfile(vcd_name);
      $dumpvars(1, power_replay.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("power-replay: done, %0d time steps replayed, %0d with outputs that differ from the capture", records,
               mismatches);
      $finish;
    end
  end

endmodule
