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
  localparam logic signed [33:0] OPERAND_LIMIT = 34'sd32767;

  logic                valid_0;
  logic [1:0]          mode_0;
  logic signed [16:0]  x_re_0;
  logic signed [16:0]  x_im_0;
  logic [15:0]         factor_0;
  logic [TAG_BITS-1:0] tag_0;

  logic                valid_1;
  logic [1:0]          mode_1;
  logic signed [33:0]  product_re;
  logic signed [33:0]  product_im;
  logic [TAG_BITS-1:0] tag_1;

  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;
  logic signed [33:0] lambda_power;

  function automatic logic signed [16:0] clamp_operand(input logic signed [33:0] value);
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

  // Multiply
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
    mode_1 <= mode_0;
    product_re <= x_re_0 * $signed({1'b0, factor_0});
    product_im <= x_im_0 * $signed({1'b0, factor_0});
    tag_1 <= tag_0;
  end

  // Round, then saturate by mode
  assign rounded_re = (product_re + 34'sd8192) >>> 14;
  assign rounded_im = (product_im + 34'sd8192) >>> 14;
  assign lambda_power = (product_re + 34'sd16384) >>> 15;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_1;
    end
    result_tag <= tag_1;
    case (mode_1)
      MODE_LAMBDA: begin
        result_re <= 17'(lambda_power);
        result_im <= '0;
      end
      MODE_INVERSE: begin
        result_re <= (rounded_re > 34'sd65535) ? 17'sd65535 : 17'(rounded_re);
        result_im <= '0;
      end
      default: begin
        result_re <= clamp_operand(rounded_re);
        result_im <= clamp_operand(rounded_im);
      end
    endcase
  end

endmodule
