// Transposed-form 2x2 filter

module beq_filter #(
  parameter int TAPS = beq_pkg::TAPS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  en,
  input  logic                  scan_en,
  input  logic [63:0]           sample,
  input  logic                  payload,
  input  logic [4*TAPS*20-1:0]  taps,
  output logic [39:0]           symbol,
  output logic                  symbol_valid
);

  localparam int SUM_WIDTH = 18 + $clog2(TAPS);
  localparam int OUTPUT_WIDTH = SUM_WIDTH + 1;
  localparam int FILTER_LATENCY = 5;

  // Run the four sub-filters
  logic signed [SUM_WIDTH-1:0] branch_re [4];
  logic signed [SUM_WIDTH-1:0] branch_im [4];

  for (genvar pq = 0; pq < 4; pq++) begin : branch
    beq_filter_branch #(
      .TAPS(TAPS)
    ) filter_branch (
      .clk    (clk),
      .rst    (rst),
      .en     (en),
      .scan_en(scan_en),
      .sample (sample[32*(pq%2) +: 32]),
      .taps   (taps[20*TAPS*pq +: 20*TAPS]),
      .sum_re (branch_re[pq]),
      .sum_im (branch_im[pq])
    );
  end

  logic bank_clk;

  // Gate the output stage on the valid enable
  beq_clock_gate bank_gate (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // Combine sub-filters into the two outputs
  logic signed [OUTPUT_WIDTH-1:0] total_re [2];
  logic signed [OUTPUT_WIDTH-1:0] total_im [2];

  always_ff @(posedge bank_clk) begin
    for (int p = 0; p < 2; p++) begin
      total_re[p] <= branch_re[2*p] + branch_re[2*p+1];
      total_im[p] <= branch_im[2*p] + branch_im[2*p+1];
    end
  end

  // Round half away from zero and saturate
  function automatic logic [9:0] round_output(input logic signed [OUTPUT_WIDTH-1:0] value);
    logic signed [OUTPUT_WIDTH:0] biased;
    logic signed [OUTPUT_WIDTH-6:0] shifted;

    biased = value + (value < 0 ? 31 : 32);
    shifted = biased >>> 6;
    if (shifted > 511) begin
      return 10'h1ff;
    end
    if (shifted < -512) begin
      return 10'h200;
    end
    return shifted[9:0];
  endfunction

  always_ff @(posedge bank_clk) begin
    symbol[9:0] <= round_output(total_re[0]);
    symbol[19:10] <= round_output(total_im[0]);
    symbol[29:20] <= round_output(total_re[1]);
    symbol[39:30] <= round_output(total_im[1]);
  end

  // Delay the payload flag to the symbol register
  logic [FILTER_LATENCY:0] payload_delay;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      payload_delay <= '0;
    end else begin
      payload_delay <= {payload_delay[FILTER_LATENCY-1:0], payload};
    end
  end

  assign symbol_valid = payload_delay[FILTER_LATENCY];

endmodule
