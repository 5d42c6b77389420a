// RLS real scaler
module beq_rls_scaler #(
  parameter int TAG_BITS = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                issue,
  input  logic [1:0]          mode,
  input  logic signed [16:0]  x_re,
  input  logic signed [16:0]  x_im,
  input  logic [15:0]         factor,
  input  logic [TAG_BITS-1:0] tag,
  output logic                result_valid,
  output logic signed [16:0]  result_re,
  output logic signed [16:0]  result_im,
  output logic [TAG_BITS-1:0] result_tag
);

  localparam logic [1:0] MODE_COMPLEX = 2'd0;
  localparam logic [1:0] MODE_LAMBDA = 2'd1;
  localparam logic [1:0] MODE_INVERSE = 2'd2;
  localparam logic signed [19:0] OPERAND_LIMIT = 20'sd32767;

  logic                valid_0;
  logic [1:0]          mode_0;
  logic signed [16:0]  x_re_0;
  logic signed [16:0]  x_im_0;
  logic [15:0]         factor_0;
  logic [TAG_BITS-1:0] tag_0;

  logic                valid_1;
  logic [1:0]          mode_1;
  logic signed [21:0]  nibble_re [4];
  logic signed [21:0]  nibble_im [4];
  logic [TAG_BITS-1:0] tag_1;

  logic                valid_2;
  logic [1:0]          mode_2;
  logic signed [25:0]  low_re;
  logic signed [25:0]  low_im;
  logic signed [25:0]  high_re;
  logic signed [25:0]  high_im;
  logic [TAG_BITS-1:0] tag_2;

  logic [1:0]          mode_3;
  logic signed [33:0]  product_re;
  logic signed [33:0]  product_im;

  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;
  logic signed [18:0] lambda_power;

  function automatic logic signed [16:0] clamp_operand(input logic signed [19:0] value);
    if (value > OPERAND_LIMIT) begin
      return 17'sd32767;
    end
    if (value < -OPERAND_LIMIT) begin
      return -17'sd32767;
    end
    return 17'(value);
  endfunction

  // Capture the operands
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= issue;
    end
    mode_0 <= mode;
    x_re_0 <= x_re;
    x_im_0 <= x_im;
    factor_0 <= factor;
    tag_0 <= tag;
  end

  // Multiply by each nibble of the factor
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
    mode_1 <= mode_0;
    for (int nibble = 0; nibble < 4; nibble++) begin
      nibble_re[nibble] <= x_re_0 * $signed({1'b0, factor_0[4*nibble +: 4]});
      nibble_im[nibble] <= x_im_0 * $signed({1'b0, factor_0[4*nibble +: 4]});
    end
    tag_1 <= tag_0;
  end

  // Join nibble pairs, with the rounding bit of the mode on the low byte
  always_ff @(posedge clk) begin
    logic signed [25:0] round_bit;
    round_bit = (mode_1 == MODE_LAMBDA) ? 26'sd16384 : 26'sd8192;
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    mode_2 <= mode_1;
    low_re <= 26'(nibble_re[0]) + (26'(nibble_re[1]) <<< 4) + round_bit;
    low_im <= 26'(nibble_im[0]) + (26'(nibble_im[1]) <<< 4) + round_bit;
    high_re <= 26'(nibble_re[2]) + (26'(nibble_re[3]) <<< 4);
    high_im <= 26'(nibble_im[2]) + (26'(nibble_im[3]) <<< 4);
    tag_2 <= tag_1;
  end

  // Join the bytes
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_2;
    end
    mode_3 <= mode_2;
    product_re <= (34'(high_re) <<< 8) + 34'(low_re);
    product_im <= (34'(high_im) <<< 8) + 34'(low_im);
    result_tag <= tag_2;
  end

  // Saturate the rounded product by mode
  assign rounded_re = 20'(product_re >>> 14);
  assign rounded_im = 20'(product_im >>> 14);
  assign lambda_power = 19'(product_re >>> 15);

  always_comb begin
    case (mode_3)
      MODE_LAMBDA: begin
        result_re = 17'(lambda_power);
        result_im = '0;
      end
      MODE_INVERSE: begin
        result_re = (rounded_re > 20'sd65535) ? 17'sd65535 : 17'(rounded_re);
        result_im = '0;
      end
      default: begin
        result_re = clamp_operand(rounded_re);
        result_im = clamp_operand(rounded_im);
      end
    endcase
  end

endmodule
