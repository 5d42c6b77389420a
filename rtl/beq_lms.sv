// Delayed LMS with tap shadow

module beq_lms #(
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
  input  logic [39:0]           symbol,
  output logic [4*TAPS*20-1:0]  taps,
  output logic [4*TAPS*36-1:0]  accumulators
);

  localparam int GROUPS = (TAPS + 1) / 2;
  localparam int SAMPLE_STAGES = 6;
  localparam int UPDATE_STAGES = 9;
  // The slicer error is at most 384 in magnitude, so a gradient part stays within 18 bits.
  localparam int GRADIENT_WIDTH = 18;

  logic bank_clk;
  logic shadow_clk;

  // Gate the datapath bank on the valid enable
  beq_clock_gate bank_gate (
    .clk        (clk),
    .enable     (en | rst),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // Gate the shadow bank on its load strobe
  // RLS runs on every clock, so the shadow load does not wait for a valid sample.
  beq_clock_gate shadow_gate (
    .clk        (clk),
    .enable     (shadow_load | rst),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  // Hold the working set from RLS
  logic [4*TAPS*36-1:0] shadow;

  always_ff @(posedge shadow_clk) begin
    shadow <= shadow_data;
  end

  // Latch the step size at the swap as one-hot shift selects
  // The selects drive every gradient bit, so they are decoded here to keep the decode and its fan-out tree
  // out of the gradient shift.
  logic [3:0] shift_coarse;
  logic [3:0] shift_fine;

  always_ff @(posedge bank_clk) begin
    if (swap) begin
      shift_coarse <= 4'b0001 << step[3:2];
      shift_fine <= 4'b0001 << step[1:0];
    end
  end

  // Count payload symbols since the swap
  logic [1:0] payload_count;

  always_ff @(posedge bank_clk) begin
    if (rst || swap) begin
      payload_count <= '0;
    end else if (payload) begin
      payload_count <= payload_count + 2'd1;
    end
  end

  // Keep older input words for the older taps
  logic [63:0] history [1:GROUPS-1];

  always_ff @(posedge bank_clk) begin
    history[1] <= sample;
    for (int g = 2; g < GROUPS; g++) begin
      history[g] <= history[g-1];
    end
  end

  // Select the samples of the input that this update uses
  logic [TAPS*16-1:0] entry;
  logic               input_select;

  assign input_select = payload_count[0];

  always_comb begin
    logic [63:0] words [GROUPS];

    words[0] = sample;
    for (int g = 1; g < GROUPS; g++) begin
      words[g] = history[g];
    end
    for (int k = 0; k < TAPS; k++) begin
      if (k % 2 == 0) begin
        entry[16*k +: 16] = words[k/2][32*input_select+16 +: 16];
      end else begin
        entry[16*k +: 16] = words[k/2][32*input_select +: 16];
      end
    end
  end

  // Delay samples to meet the slicer error
  logic [TAPS*16-1:0] sample_delay [SAMPLE_STAGES];

  always_ff @(posedge bank_clk) begin
    sample_delay[0] <= entry;
    for (int s = 1; s < SAMPLE_STAGES; s++) begin
      sample_delay[s] <= sample_delay[s-1];
    end
  end

  // Carry the update flag and sub-filter index
  // A swap drops updates still in the loop so that none lands on the new burst's accumulators.
  logic [UPDATE_STAGES-1:0] update;
  logic [1:0]               select [UPDATE_STAGES];

  always_ff @(posedge bank_clk) begin
    if (rst || swap) begin
      update <= '0;
    end else begin
      update <= {update[UPDATE_STAGES-2:0], payload};
    end
  end

  always_ff @(posedge bank_clk) begin
    select[0] <= payload_count;
    for (int s = 1; s < UPDATE_STAGES; s++) begin
      select[s] <= select[s-1];
    end
  end

  // Recode a sample component into radix-4 Booth digits
  // Each digit is {negative, one, two}. A zero digit is never negative, so the negation carry below
  // depends on the sample alone.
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

  // Form the slicer error of the updated output
  logic signed [10:0]   error_re;
  logic signed [10:0]   error_im;
  logic [TAPS*28-1:0]   error_sample;

  always_ff @(posedge bank_clk) begin
    logic signed [9:0] out_re;
    logic signed [9:0] out_im;

    if (select[SAMPLE_STAGES-1][1]) begin
      out_re = symbol[29:20];
      out_im = symbol[39:30];
    end else begin
      out_re = symbol[9:0];
      out_im = symbol[19:10];
    end
    error_re <= (out_re < 0 ? -128 : 128) - out_re;
    error_im <= (out_im < 0 ? -128 : 128) - out_im;

    // Recode the samples, with the signs of the negated imaginary part
    for (int k = 0; k < TAPS; k++) begin
      logic [11:0] digits_re;
      logic [11:0] digits_im;

      digits_re = booth_digits(sample_delay[SAMPLE_STAGES-1][16*k +: 8]);
      digits_im = booth_digits(sample_delay[SAMPLE_STAGES-1][16*k+8 +: 8]);
      error_sample[28*k +: 12] <= digits_re;
      error_sample[28*k+12 +: 12] <= digits_im;
      for (int j = 0; j < 4; j++) begin
        error_sample[28*k+24+j] <= (digits_im[3*j+1] | digits_im[3*j+2]) & ~digits_im[3*j];
      end
    end
  end

  // Select one Booth row of the gradient
  function automatic logic [GRADIENT_WIDTH-1:0] booth_row(
    input logic               negative,
    input logic               one,
    input logic               two,
    input logic signed [10:0] error,
    input int                 position
  );
    logic [GRADIENT_WIDTH-1:0] extended;
    logic [GRADIENT_WIDTH-1:0] multiple;

    extended = {{(GRADIENT_WIDTH-11){error[10]}}, error};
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
  function automatic logic [2*GRADIENT_WIDTH-1:0] compress(
    input logic [GRADIENT_WIDTH-1:0] a,
    input logic [GRADIENT_WIDTH-1:0] b,
    input logic [GRADIENT_WIDTH-1:0] c
  );
    logic [GRADIENT_WIDTH-1:0] carry;

    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // Reduce nine rows to a sum and a carry word
  function automatic logic [2*GRADIENT_WIDTH-1:0] reduce(input logic [8:0][GRADIENT_WIDTH-1:0] rows);
    logic [2*GRADIENT_WIDTH-1:0] first [3];
    logic [2*GRADIENT_WIDTH-1:0] second [2];
    logic [2*GRADIENT_WIDTH-1:0] third;

    for (int t = 0; t < 3; t++) begin
      first[t] = compress(rows[3*t], rows[3*t+1], rows[3*t+2]);
    end
    second[0] = compress(first[0][0 +: GRADIENT_WIDTH], first[0][GRADIENT_WIDTH +: GRADIENT_WIDTH],
                         first[1][0 +: GRADIENT_WIDTH]);
    second[1] = compress(first[1][GRADIENT_WIDTH +: GRADIENT_WIDTH], first[2][0 +: GRADIENT_WIDTH],
                         first[2][GRADIENT_WIDTH +: GRADIENT_WIDTH]);
    third = compress(second[0][0 +: GRADIENT_WIDTH], second[0][GRADIENT_WIDTH +: GRADIENT_WIDTH],
                     second[1][0 +: GRADIENT_WIDTH]);
    return compress(third[0 +: GRADIENT_WIDTH], third[GRADIENT_WIDTH +: GRADIENT_WIDTH],
                    second[1][GRADIENT_WIDTH +: GRADIENT_WIDTH]);
  endfunction

  // Form the gradient e * conj(s) in carry-save form
  // The rows are Booth multiples of the error, and the last row adds back the ones dropped by
  // negating rows. The sum and carry words are exact modulo 2^GRADIENT_WIDTH.
  logic [GRADIENT_WIDTH-1:0] product_re_sum   [TAPS];
  logic [GRADIENT_WIDTH-1:0] product_re_carry [TAPS];
  logic [GRADIENT_WIDTH-1:0] product_im_sum   [TAPS];
  logic [GRADIENT_WIDTH-1:0] product_im_carry [TAPS];

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      logic [11:0]               digits_re;
      logic [11:0]               digits_im;
      logic [3:0]                flipped;
      logic [8:0][GRADIENT_WIDTH-1:0] rows_re;
      logic [8:0][GRADIENT_WIDTH-1:0] rows_im;

      digits_re = error_sample[28*k +: 12];
      digits_im = error_sample[28*k+12 +: 12];
      flipped = error_sample[28*k+24 +: 4];

      for (int j = 0; j < 4; j++) begin
        rows_re[j] = booth_row(digits_re[3*j], digits_re[3*j+1], digits_re[3*j+2], error_re, j);
        rows_re[j+4] = booth_row(digits_im[3*j], digits_im[3*j+1], digits_im[3*j+2], error_im, j);
        rows_im[j] = booth_row(digits_re[3*j], digits_re[3*j+1], digits_re[3*j+2], error_im, j);
        rows_im[j+4] = booth_row(flipped[j], digits_im[3*j+1], digits_im[3*j+2], error_re, j);
      end

      // Put the negation ones of both halves into one row, two bits per digit
      rows_re[8] = '0;
      rows_im[8] = '0;
      for (int j = 0; j < 4; j++) begin
        rows_re[8][2*j] = digits_re[3*j] ^ digits_im[3*j];
        rows_re[8][2*j+1] = digits_re[3*j] & digits_im[3*j];
        rows_im[8][2*j] = digits_re[3*j] ^ flipped[j];
        rows_im[8][2*j+1] = digits_re[3*j] & flipped[j];
      end

      {product_re_carry[k], product_re_sum[k]} <= reduce(rows_re);
      {product_im_carry[k], product_im_sum[k]} <= reduce(rows_im);
    end
  end

  // Shift a gradient right by the step size
  function automatic logic signed [GRADIENT_WIDTH-1:0] scale(
    input logic signed [GRADIENT_WIDTH-1:0] value,
    input logic [3:0]                       coarse,
    input logic [3:0]                       fine
  );
    logic signed [GRADIENT_WIDTH-1:0] partial;
    logic signed [GRADIENT_WIDTH-1:0] shifted;

    partial = '0;
    for (int c = 0; c < 4; c++) begin
      shifted = value >>> (4 * c);
      partial = partial | ({GRADIENT_WIDTH{coarse[c]}} & shifted);
    end
    scale = '0;
    for (int f = 0; f < 4; f++) begin
      shifted = partial >>> f;
      scale = scale | ({GRADIENT_WIDTH{fine[f]}} & shifted);
    end
  endfunction

  // Resolve and scale the gradient g_k >>> mu
  logic signed [GRADIENT_WIDTH-1:0] gradient_re [TAPS];
  logic signed [GRADIENT_WIDTH-1:0] gradient_im [TAPS];

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      gradient_re[k] <= scale(product_re_sum[k] + product_re_carry[k], shift_coarse, shift_fine);
      gradient_im[k] <= scale(product_im_sum[k] + product_im_carry[k], shift_coarse, shift_fine);
    end
  end

  // Read the target accumulators one stage early
  // This keeps the 4:1 select out of the accumulator add. The read is safe because a sub-filter is updated only
  // every fourth payload symbol, so its last update landed three enabled edges before this read.
  logic [TAPS*36-1:0] current;

  always_ff @(posedge bank_clk) begin
    case (select[UPDATE_STAGES-2])
      2'd0: current <= accumulators[0 +: 36*TAPS];
      2'd1: current <= accumulators[36*TAPS +: 36*TAPS];
      2'd2: current <= accumulators[72*TAPS +: 36*TAPS];
      default: current <= accumulators[108*TAPS +: 36*TAPS];
    endcase
  end

  // Add to the target accumulators and saturate
  function automatic logic [17:0] accumulate(input logic signed [17:0] value,
                                             input logic signed [GRADIENT_WIDTH-1:0] step);
    logic signed [18:0] total;

    total = value + step;
    if (total[18] != total[17]) begin
      return {total[18], {17{~total[18]}}};
    end
    return total[17:0];
  endfunction

  logic [TAPS*36-1:0] next_accumulators;
  logic [1:0]         target;

  assign target = select[UPDATE_STAGES-1];

  for (genvar k = 0; k < TAPS; k++) begin : update_tap
    assign next_accumulators[36*k +: 18] = accumulate(current[36*k +: 18], gradient_re[k]);
    assign next_accumulators[36*k+18 +: 18] = accumulate(current[36*k+18 +: 18], gradient_im[k]);
  end

  // Clock each sub-filter's accumulators only on its update or the swap
  for (genvar pq = 0; pq < 4; pq++) begin : accumulator_bank
    localparam int BASE = 36 * TAPS * pq;
    localparam logic [1:0] INDEX = 2'(pq);

    logic accumulator_clk;
    logic [TAPS*36-1:0] bank;

    beq_clock_gate accumulator_gate (
      .clk        (clk),
      .enable     (rst | (en & (swap | (update[UPDATE_STAGES-1] & (target == INDEX))))),
      .test_enable(scan_en),
      .gated_clk  (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      if (swap) begin
        bank <= shadow[BASE +: 36*TAPS];
      end else begin
        bank <= next_accumulators;
      end
    end

    assign accumulators[BASE +: 36*TAPS] = bank;
  end

  // Round accumulators into the tap registers
  function automatic logic [9:0] round_tap(input logic signed [17:0] value);
    logic signed [18:0] biased;
    logic signed [10:0] shifted;

    biased = value + 128;
    shifted = biased >>> 8;
    if (shifted > 511) begin
      return 10'h1ff;
    end
    return shifted[9:0];
  endfunction

  always_ff @(posedge bank_clk) begin
    for (int t = 0; t < 4 * TAPS; t++) begin
      taps[20*t +: 10] <= round_tap(accumulators[36*t +: 18]);
      taps[20*t+10 +: 10] <= round_tap(accumulators[36*t+18 +: 18]);
    end
  end

endmodule
