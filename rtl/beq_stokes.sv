// Stokes estimator
module beq_stokes (
  input  logic               clk,
  input  logic               rst,
  input  logic               en,
  input  logic               scan_en,
  input  logic [63:0]        sample,
  input  logic               load,
  input  logic               add,
  output logic signed [22:0] power_x,
  output logic signed [22:0] power_y,
  output logic signed [22:0] cross_re,
  output logic signed [22:0] cross_im
);

  logic product_clk;
  logic sum_clk;

  logic signed [7:0] x_re [2];
  logic signed [7:0] x_im [2];
  logic signed [7:0] y_re [2];
  logic signed [7:0] y_im [2];

  logic signed [17:0] power_x_part [2];
  logic signed [17:0] power_y_part [2];
  logic signed [17:0] cross_re_part [2];
  logic signed [17:0] cross_im_part [2];

  function automatic logic signed [15:0] product(input logic signed [7:0] a, input logic signed [7:0] b);
    return a * b;
  endfunction

  function automatic logic [15:0] square(input logic signed [7:0] a);
    logic [7:0] magnitude;
    magnitude = a[7] ? 8'(-a) : a;
    return magnitude * magnitude;
  endfunction

  // Gate the product and sum banks
  beq_clock_gate product_gate (
    .clk         (clk),
    .enable      (en | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  beq_clock_gate sum_gate (
    .clk         (clk),
    .enable      ((en & (load | add)) | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Split the word into even and odd samples
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      x_re[half] = sample[16*half +: 8];
      x_im[half] = sample[16*half + 8 +: 8];
      y_re[half] = sample[32 + 16*half +: 8];
      y_im[half] = sample[32 + 16*half + 8 +: 8];
    end
  end

  // Form the products of each sample
  always_ff @(posedge product_clk) begin
    for (int half = 0; half < 2; half++) begin
      power_x_part[half] <= 18'(square(x_re[half])) + 18'(square(x_im[half]));
      power_y_part[half] <= 18'(square(y_re[half])) + 18'(square(y_im[half]));
      cross_re_part[half] <= 18'(product(x_re[half], y_re[half])) + 18'(product(x_im[half], y_im[half]));
      cross_im_part[half] <= 18'(product(x_re[half], y_im[half])) - 18'(product(x_im[half], y_re[half]));
    end
  end

  // Accumulate over the preamble
  always_ff @(posedge sum_clk) begin
    if (load) begin
      power_x <= 23'(power_x_part[0]) + 23'(power_x_part[1]);
      power_y <= 23'(power_y_part[0]) + 23'(power_y_part[1]);
      cross_re <= 23'(cross_re_part[0]) + 23'(cross_re_part[1]);
      cross_im <= 23'(cross_im_part[0]) + 23'(cross_im_part[1]);
    end else begin
      power_x <= power_x + 23'(power_x_part[0]) + 23'(power_x_part[1]);
      power_y <= power_y + 23'(power_y_part[0]) + 23'(power_y_part[1]);
      cross_re <= cross_re + 23'(cross_re_part[0]) + 23'(cross_re_part[1]);
      cross_im <= cross_im + 23'(cross_im_part[0]) + 23'(cross_im_part[1]);
    end
  end

endmodule
