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
  localparam int PART_WIDTH = 16;
  localparam int GRADIENT_WIDTH = 20;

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

  // Latch the step size at the swap
  logic [3:0] step_value;

  always_ff @(posedge bank_clk) begin
    if (swap) begin
      step_value <= step;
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

  // Form the slicer error of the updated output
  logic signed [10:0]   error_re;
  logic signed [10:0]   error_im;
  logic [TAPS*16-1:0]   error_sample;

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
    error_sample <= sample_delay[SAMPLE_STAGES-1];
  end

  // Form gradient partial products on the sample nibbles
  logic signed [PART_WIDTH-1:0] re_low  [TAPS];
  logic signed [PART_WIDTH-1:0] re_high [TAPS];
  logic signed [PART_WIDTH-1:0] im_low  [TAPS];
  logic signed [PART_WIDTH-1:0] im_high [TAPS];

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      logic signed [4:0] s_re_low;
      logic signed [4:0] s_im_low;
      logic signed [3:0] s_re_high;
      logic signed [3:0] s_im_high;

      s_re_low = {1'b0, error_sample[16*k +: 4]};
      s_re_high = error_sample[16*k+4 +: 4];
      s_im_low = {1'b0, error_sample[16*k+8 +: 4]};
      s_im_high = error_sample[16*k+12 +: 4];

      re_low[k] <= error_re * s_re_low + error_im * s_im_low;
      re_high[k] <= error_re * s_re_high + error_im * s_im_high;
      im_low[k] <= error_im * s_re_low - error_re * s_im_low;
      im_high[k] <= error_im * s_re_high - error_re * s_im_high;
    end
  end

  // Combine into the gradient e * conj(s)
  logic signed [GRADIENT_WIDTH-1:0] gradient_re [TAPS];
  logic signed [GRADIENT_WIDTH-1:0] gradient_im [TAPS];

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      gradient_re[k] <= 16 * re_high[k] + re_low[k];
      gradient_im[k] <= 16 * im_high[k] + im_low[k];
    end
  end

  // Read the target accumulators one stage early
  // This keeps the 4:1 select out of the accumulator add. The read is safe because a sub-filter is updated only
  // every fourth payload symbol, so its last update landed three enabled edges before this read.
  logic [TAPS*36-1:0] current;

  always_ff @(posedge bank_clk) begin
    current <= accumulators[36*TAPS*select[UPDATE_STAGES-2] +: 36*TAPS];
  end

  // Scale and add to the target accumulators
  function automatic logic [17:0] saturate_accumulator(input logic signed [20:0] value);
    if (value > 131071) begin
      return 18'h1ffff;
    end
    if (value < -131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  logic [TAPS*36-1:0] next_accumulators;
  logic [1:0]         target;

  assign target = select[UPDATE_STAGES-1];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      logic signed [20:0] sum_re;
      logic signed [20:0] sum_im;

      sum_re = $signed(current[36*k +: 18]) + (gradient_re[k] >>> step_value);
      sum_im = $signed(current[36*k+18 +: 18]) + (gradient_im[k] >>> step_value);
      next_accumulators[36*k +: 18] = saturate_accumulator(sum_re);
      next_accumulators[36*k+18 +: 18] = saturate_accumulator(sum_im);
    end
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
