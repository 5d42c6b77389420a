// RLS complex multiply-accumulate
module beq_rls_mac #(
  parameter int TAG_BITS = 12,
  parameter int ACC_BITS = 42
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       issue,
  input  logic                       first,
  input  logic                       last,
  input  logic                       negate,
  input  logic signed [15:0]         a_re,
  input  logic signed [15:0]         a_im,
  input  logic signed [15:0]         b_re,
  input  logic signed [15:0]         b_im,
  input  logic signed [22:0]         addend_re,
  input  logic signed [22:0]         addend_im,
  input  logic [1:0]                 addend_shift,
  input  logic [TAG_BITS-1:0]        tag,
  output logic                       result_valid,
  output logic signed [ACC_BITS-1:0] result_re,
  output logic signed [ACC_BITS-1:0] result_im,
  output logic [TAG_BITS-1:0]        result_tag
);

  // Operand stage
  logic                valid_0;
  logic                first_0;
  logic                last_0;
  logic                negate_0;
  logic signed [15:0]  a_re_0;
  logic signed [15:0]  a_im_0;
  logic signed [15:0]  b_re_0;
  logic signed [15:0]  b_im_0;
  logic signed [22:0]  addend_re_0;
  logic signed [22:0]  addend_im_0;
  logic [1:0]          shift_0;
  logic [TAG_BITS-1:0] tag_0;

  // Half-product stage
  logic                valid_1;
  logic                first_1;
  logic                last_1;
  logic                negate_1;
  logic signed [24:0]  low_rr;
  logic signed [24:0]  low_ii;
  logic signed [24:0]  low_ri;
  logic signed [24:0]  low_ir;
  logic signed [23:0]  high_rr;
  logic signed [23:0]  high_ii;
  logic signed [23:0]  high_ri;
  logic signed [23:0]  high_ir;
  logic signed [22:0]  addend_re_1;
  logic signed [22:0]  addend_im_1;
  logic [1:0]          shift_1;
  logic [TAG_BITS-1:0] tag_1;

  // Product stage
  logic                valid_2;
  logic                first_2;
  logic                last_2;
  logic                negate_2;
  logic signed [33:0]  product_re;
  logic signed [33:0]  product_im;
  logic signed [ACC_BITS-1:0] addend_re_2;
  logic signed [ACC_BITS-1:0] addend_im_2;
  logic [TAG_BITS-1:0] tag_2;

  logic signed [ACC_BITS-1:0] base_re;
  logic signed [ACC_BITS-1:0] base_im;
  logic signed [ACC_BITS-1:0] addend_scaled_re;
  logic signed [ACC_BITS-1:0] addend_scaled_im;

  // Capture the operands
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= issue;
    end
    first_0 <= first;
    last_0 <= last;
    negate_0 <= negate;
    a_re_0 <= a_re;
    a_im_0 <= a_im;
    b_re_0 <= b_re;
    b_im_0 <= b_im;
    addend_re_0 <= addend_re;
    addend_im_0 <= addend_im;
    shift_0 <= addend_shift;
    tag_0 <= tag;
  end

  // Multiply by the low and high bytes of b
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
    first_1 <= first_0;
    last_1 <= last_0;
    negate_1 <= negate_0;
    low_rr <= a_re_0 * $signed({1'b0, b_re_0[7:0]});
    low_ii <= a_im_0 * $signed({1'b0, b_im_0[7:0]});
    low_ri <= a_re_0 * $signed({1'b0, b_im_0[7:0]});
    low_ir <= a_im_0 * $signed({1'b0, b_re_0[7:0]});
    high_rr <= a_re_0 * $signed(b_re_0[15:8]);
    high_ii <= a_im_0 * $signed(b_im_0[15:8]);
    high_ri <= a_re_0 * $signed(b_im_0[15:8]);
    high_ir <= a_im_0 * $signed(b_re_0[15:8]);
    addend_re_1 <= addend_re_0;
    addend_im_1 <= addend_im_0;
    shift_1 <= shift_0;
    tag_1 <= tag_0;
  end

  // Place the addend: none, 8x, 64x or 4096x
  always_comb begin
    case (shift_1)
      2'd1: begin
        addend_scaled_re = ACC_BITS'(addend_re_1) <<< 3;
        addend_scaled_im = ACC_BITS'(addend_im_1) <<< 3;
      end
      2'd2: begin
        addend_scaled_re = ACC_BITS'(addend_re_1) <<< 6;
        addend_scaled_im = ACC_BITS'(addend_im_1) <<< 6;
      end
      2'd3: begin
        addend_scaled_re = ACC_BITS'(addend_re_1) <<< 12;
        addend_scaled_im = ACC_BITS'(addend_im_1) <<< 12;
      end
      default: begin
        addend_scaled_re = '0;
        addend_scaled_im = '0;
      end
    endcase
  end

  // Combine the half products
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    first_2 <= first_1;
    last_2 <= last_1;
    negate_2 <= negate_1;
    product_re <= ((34'(high_rr) - 34'(high_ii)) <<< 8) + 34'(low_rr) - 34'(low_ii);
    product_im <= ((34'(high_ri) + 34'(high_ir)) <<< 8) + 34'(low_ri) + 34'(low_ir);
    addend_re_2 <= addend_scaled_re;
    addend_im_2 <= addend_scaled_im;
    tag_2 <= tag_1;
  end

  // Accumulate
  assign base_re = first_2 ? addend_re_2 : result_re;
  assign base_im = first_2 ? addend_im_2 : result_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_2 & last_2;
    end
    if (valid_2) begin
      if (negate_2) begin
        result_re <= base_re - ACC_BITS'(product_re);
        result_im <= base_im - ACC_BITS'(product_im);
      end else begin
        result_re <= base_re + ACC_BITS'(product_re);
        result_im <= base_im + ACC_BITS'(product_im);
      end
      result_tag <= tag_2;
    end
  end

endmodule
