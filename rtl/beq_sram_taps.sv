// Tap-store SRAM pair
module beq_sram_taps (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  fakeram7_64x256 macro_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[255:0]),
    .rd_out  (rdata[255:0])
  );

  fakeram7_64x256 macro_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[511:256]),
    .rd_out  (rdata[511:256])
  );

endmodule
