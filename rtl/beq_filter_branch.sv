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
  // One complex tap product lies in [-130,944, 131,072], since both parts of a tap reach -512 and both
  // parts of a sample -128, and the sum of two lies in [-261,888, 262,144], which needs 20 signed bits.
  localparam int GROUP_WIDTH = 20;
  localparam int PRODUCT_WIDTH = GROUP_WIDTH;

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

  // Recode a sample component into radix-4 Booth digits
  // Each digit is {negative, one, two}. A zero digit is never negative.
  function automatic logic [11:0] booth_digits(input logic [7:0] value);
    logic [8:0] bits;

    bits = {value, 1'b0};
    for (int j = 0; j < 4; j++) begin
      logic [2:0] group;

      group = bits[2*j +: 3];
      booth_digits[3*j+1] = group[1] ^ group[0];
      booth_digits[3*j+2] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      booth_digits[3*j] = group[2] & ~(group[1] & group[0]);
    end
  endfunction

  // Select one Booth row of a tap product
  function automatic logic [PRODUCT_WIDTH-1:0] booth_row(
    input logic              negative,
    input logic              one,
    input logic              two,
    input logic signed [9:0] tap,
    input int                position
  );
    logic [PRODUCT_WIDTH-1:0] extended;
    logic [PRODUCT_WIDTH-1:0] multiple;

    extended = {{(PRODUCT_WIDTH-10){tap[9]}}, tap};
    multiple = '0;
    if (one) begin
      multiple = extended;
    end
    if (two) begin
      multiple = extended << 1;
    end
    if (negative) begin
      multiple = ~multiple;
    end
    return multiple << (2 * position);
  endfunction

  // Add three rows without carry propagation
  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(
    input logic [PRODUCT_WIDTH-1:0] a,
    input logic [PRODUCT_WIDTH-1:0] b,
    input logic [PRODUCT_WIDTH-1:0] c
  );
    logic [PRODUCT_WIDTH-1:0] carry;

    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // Reduce nine rows to a sum and a carry word
  function automatic logic [2*PRODUCT_WIDTH-1:0] reduce(input logic [8:0][PRODUCT_WIDTH-1:0] rows);
    logic [2*PRODUCT_WIDTH-1:0] first [3];
    logic [2*PRODUCT_WIDTH-1:0] second [2];
    logic [2*PRODUCT_WIDTH-1:0] third;

    for (int t = 0; t < 3; t++) begin
      first[t] = compress(rows[3*t], rows[3*t+1], rows[3*t+2]);
    end
    second[0] = compress(first[0][0 +: PRODUCT_WIDTH], first[0][PRODUCT_WIDTH +: PRODUCT_WIDTH],
                         first[1][0 +: PRODUCT_WIDTH]);
    second[1] = compress(first[1][PRODUCT_WIDTH +: PRODUCT_WIDTH], first[2][0 +: PRODUCT_WIDTH],
                         first[2][PRODUCT_WIDTH +: PRODUCT_WIDTH]);
    third = compress(second[0][0 +: PRODUCT_WIDTH], second[0][PRODUCT_WIDTH +: PRODUCT_WIDTH],
                     second[1][0 +: PRODUCT_WIDTH]);
    return compress(third[0 +: PRODUCT_WIDTH], third[PRODUCT_WIDTH +: PRODUCT_WIDTH],
                    second[1][PRODUCT_WIDTH +: PRODUCT_WIDTH]);
  endfunction

  // Form the tap products in carry-save form
  // The samples are the Booth multipliers and the taps the multiples, so the tap register drives only
  // row selects. The last row adds back the ones dropped by negating rows. Sum and carry words are exact
  // modulo 2^PRODUCT_WIDTH, which holds the sum of the two tap products of a group.
  logic [PRODUCT_WIDTH-1:0] product_re_sum   [TAPS];
  logic [PRODUCT_WIDTH-1:0] product_re_carry [TAPS];
  logic [PRODUCT_WIDTH-1:0] product_im_sum   [TAPS];
  logic [PRODUCT_WIDTH-1:0] product_im_carry [TAPS];

  always_ff @(posedge bank_clk) begin
    logic [11:0] digits_re [2];
    logic [11:0] digits_im [2];
    logic [3:0]  flipped [2];

    // Recode the even and odd samples, with the signs of the negated imaginary part
    for (int half = 0; half < 2; half++) begin
      digits_re[half] = booth_digits(sample_copy[16*half +: 8]);
      digits_im[half] = booth_digits(sample_copy[16*half+8 +: 8]);
      for (int j = 0; j < 4; j++) begin
        flipped[half][j] = (digits_im[half][3*j+1] | digits_im[half][3*j+2]) & ~digits_im[half][3*j];
      end
    end

    for (int k = 0; k < TAPS; k++) begin
      logic [11:0]              sample_re;
      logic [11:0]              sample_im;
      logic [3:0]               negated_im;
      logic signed [9:0]        h_re;
      logic signed [9:0]        h_im;
      logic [8:0][PRODUCT_WIDTH-1:0] rows_re;
      logic [8:0][PRODUCT_WIDTH-1:0] rows_im;

      // Even taps take the odd (newer) sample of the word
      sample_re = digits_re[1 - k % 2];
      sample_im = digits_im[1 - k % 2];
      negated_im = flipped[1 - k % 2];
      h_re = taps[20*k +: 10];
      h_im = taps[20*k+10 +: 10];

      for (int j = 0; j < 4; j++) begin
        rows_re[j] = booth_row(sample_re[3*j], sample_re[3*j+1], sample_re[3*j+2], h_re, j);
        rows_re[j+4] = booth_row(negated_im[j], sample_im[3*j+1], sample_im[3*j+2], h_im, j);
        rows_im[j] = booth_row(sample_re[3*j], sample_re[3*j+1], sample_re[3*j+2], h_im, j);
        rows_im[j+4] = booth_row(sample_im[3*j], sample_im[3*j+1], sample_im[3*j+2], h_re, j);
      end

      // Put the negation ones of both halves into one row, two bits per digit
      rows_re[8] = '0;
      rows_im[8] = '0;
      for (int j = 0; j < 4; j++) begin
        rows_re[8][2*j] = sample_re[3*j] ^ negated_im[j];
        rows_re[8][2*j+1] = sample_re[3*j] & negated_im[j];
        rows_im[8][2*j] = sample_re[3*j] ^ sample_im[3*j];
        rows_im[8][2*j+1] = sample_re[3*j] & sample_im[3*j];
      end

      {product_re_carry[k], product_re_sum[k]} <= reduce(rows_re);
      {product_im_carry[k], product_im_sum[k]} <= reduce(rows_im);
    end
  end

  // Sum the two taps of each group
  logic signed [GROUP_WIDTH-1:0] group_re [GROUPS];
  logic signed [GROUP_WIDTH-1:0] group_im [GROUPS];

  always_ff @(posedge bank_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_WIDTH-1:0] total_re;
      logic [GROUP_WIDTH-1:0] total_im;

      total_re = product_re_sum[2*g] + product_re_carry[2*g];
      total_im = product_im_sum[2*g] + product_im_carry[2*g];
      if (2 * g + 1 < TAPS) begin
        total_re = product_re_sum[2*g] + product_re_carry[2*g] + product_re_sum[2*g+1] + product_re_carry[2*g+1];
        total_im = product_im_sum[2*g] + product_im_carry[2*g] + product_im_sum[2*g+1] + product_im_carry[2*g+1];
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
