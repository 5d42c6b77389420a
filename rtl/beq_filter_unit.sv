// Filter and LMS unit

module beq_filter_unit #(
  parameter int TAPS = beq_pkg::TAPS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  en,
  input  logic                  scan_en,
  input  logic [63:0]           sample,
  input  logic                  payload,
  input  logic                  swap,
  input  logic [3:0]            step,
  input  logic                  shadow_load,
  input  logic [4*TAPS*36-1:0]  shadow_data,
  output logic [4*TAPS*36-1:0]  accumulators,
  output logic [39:0]           symbol,
  output logic                  symbol_valid
);

  logic [4*TAPS*20-1:0] taps;

  // Filter the delayed stream
  beq_filter #(
    .TAPS(TAPS)
  ) filter (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .scan_en     (scan_en),
    .sample      (sample),
    .payload     (payload),
    .taps        (taps),
    .symbol      (symbol),
    .symbol_valid(symbol_valid)
  );

  // Adapt the taps
  beq_lms #(
    .TAPS(TAPS)
  ) lms (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .scan_en     (scan_en),
    .sample      (sample),
    .payload     (payload),
    .swap        (swap),
    .step        (step),
    .shadow_load (shadow_load),
    .shadow_data (shadow_data),
    .symbol      (symbol),
    .taps        (taps),
    .accumulators(accumulators)
  );

endmodule
