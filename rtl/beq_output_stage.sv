// Symbol output stage

module beq_output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic [39:0] symbol,
  input  logic        symbol_valid,
  input  logic [7:0]  onu,
  output logic        sym_valid,
  output logic [39:0] sym_data,
  output logic [7:0]  sym_onu
);

  logic        send;
  logic        sym_valid_q;
  logic [39:0] sym_data_q;
  logic [7:0]  sym_onu_q;

  // Send one pulse per payload symbol on its step
  assign send = valid & symbol_valid & ~rst;

  // Mask data and tag to zero between symbols
  always_ff @(posedge clk) begin
    sym_valid_q <= send;
    sym_data_q <= symbol & {40{send}};
    sym_onu_q <= onu & {8{send}};
  end

  assign sym_valid = sym_valid_q;
  assign sym_data = sym_data_q;
  assign sym_onu = sym_onu_q;

endmodule
