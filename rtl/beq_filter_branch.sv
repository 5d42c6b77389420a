// Filter sub-filter branch

module beq_filter_branch #(
  parameter int TAPS = beq_pkg::TAPS,
  localparam int SUM_WIDTH = 18 + $clog2(TAPS)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        en,
  input  logic                        scan_en,
  input  logic [31:0]                 sample,
  input  logic [TAPS*20-1:0]          taps,
  output logic signed [SUM_WIDTH-1:0] sum_re,
  output logic signed [SUM_WIDTH-1:0] sum_im
);

  localparam int GROUPS = (TAPS + 1) / 2;
  localparam int PART_WIDTH = 14;
  localparam int GROUP_WIDTH = 19;

  logic bank_clk;

  // Gate the bank on the valid enable
  beq_clock_gate bank_gate (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // Capture this branch's own copy of the input samples
  // Each copy drives only this sub-filter's multipliers. Synthesis merges equal flops on one clock even with keep,
  // so the copy must stay behind this branch's own bank gate.
  (* keep *) logic [31:0] sample_copy;

  always_ff @(posedge bank_clk) begin
    sample_copy <= sample;
  end

  // Form partial products on the low and high tap halves
  logic signed [PART_WIDTH-1:0] re_low  [TAPS];
  logic signed [PART_WIDTH-1:0] re_high [TAPS];
  logic signed [PART_WIDTH-1:0] im_low  [TAPS];
  logic signed [PART_WIDTH-1:0] im_high [TAPS];

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      logic signed [7:0] s_re;
      logic signed [7:0] s_im;
      logic signed [5:0] h_re_low;
      logic signed [5:0] h_im_low;
      logic signed [4:0] h_re_high;
      logic signed [4:0] h_im_high;

      // Even taps take the odd (newer) sample of the word
      if (k % 2 == 0) begin
        s_re = sample_copy[23:16];
        s_im = sample_copy[31:24];
      end else begin
        s_re = sample_copy[7:0];
        s_im = sample_copy[15:8];
      end

      h_re_low = {1'b0, taps[20*k +: 5]};
      h_re_high = taps[20*k+5 +: 5];
      h_im_low = {1'b0, taps[20*k+10 +: 5]};
      h_im_high = taps[20*k+15 +: 5];

      re_low[k] <= s_re * h_re_low - s_im * h_im_low;
      re_high[k] <= s_re * h_re_high - s_im * h_im_high;
      im_low[k] <= s_re * h_im_low + s_im * h_re_low;
      im_high[k] <= s_re * h_im_high + s_im * h_re_high;
    end
  end

  // Sum the two taps of each group
  logic signed [GROUP_WIDTH-1:0] group_re [GROUPS];
  logic signed [GROUP_WIDTH-1:0] group_im [GROUPS];

  always_ff @(posedge bank_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [GROUP_WIDTH-1:0] total_re;
      logic signed [GROUP_WIDTH-1:0] total_im;

      total_re = 32 * re_high[2*g] + re_low[2*g];
      total_im = 32 * im_high[2*g] + im_low[2*g];
      if (2 * g + 1 < TAPS) begin
        total_re = total_re + 32 * re_high[2*g+1] + re_low[2*g+1];
        total_im = total_im + 32 * im_high[2*g+1] + im_low[2*g+1];
      end
      group_re[g] <= total_re;
      group_im[g] <= total_im;
    end
  end

  // Run the transposed partial sums
  // Group g of one filter cycle belongs to the output g cycles later, so it waits in delay_* for g cycles.
  logic signed [SUM_WIDTH-1:0] delay_re [1:GROUPS-1];
  logic signed [SUM_WIDTH-1:0] delay_im [1:GROUPS-1];

  always_ff @(posedge bank_clk) begin
    for (int g = 1; g < GROUPS; g++) begin
      if (g == GROUPS - 1) begin
        delay_re[g] <= SUM_WIDTH'(group_re[g]);
        delay_im[g] <= SUM_WIDTH'(group_im[g]);
      end else begin
        delay_re[g] <= group_re[g] + delay_re[g+1];
        delay_im[g] <= group_im[g] + delay_im[g+1];
      end
    end
    sum_re <= group_re[0] + delay_re[1];
    sum_im <= group_im[0] + delay_im[1];
  end

endmodule
