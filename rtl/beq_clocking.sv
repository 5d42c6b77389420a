// Unit clock gates

module beq_clocking #(
  parameter int UNITS = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [UNITS-1:0] enable,
  output logic [UNITS-1:0] unit_clk
);

  // Keep every unit clocked while the domain is in reset
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    beq_clock_gate unit_gate (
      .clk         (clk),
      .enable      (enable[unit] | rst),
      .test_enable (scan_en),
      .gated_clk   (unit_clk[unit])
    );
  end

endmodule
