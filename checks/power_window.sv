// Workload activity window
`timescale 1ns/1ps

module power_window;

  real   start_ns;
  real   end_ns;
  string vcd_file;

  // Dump the netlist's pins between the two times, then stop
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("vcd=%s", vcd_file)) begin
      #(start_ns);
      $display("power-window: dumping from %0.3f ns to %0.3f ns into %s", start_ns, end_ns, vcd_file);
      $dumpfile(vcd_file);
      $dumpvars(2, trenchet_beq_tb.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("power-window: done");
      $finish;
    end
  end

endmodule
