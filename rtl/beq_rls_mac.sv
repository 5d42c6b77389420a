// RLS complex multiply-accumulate
module beq_rls_mac #(
  parameter int TAG_BITS = 12,
  parameter int ACC_BITS = 36
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       issue,
  input  logic                       first,
  input  logic                       last,
  input  logic signed [15:0]         a_re,
  input  logic signed [15:0]         a_im,
  input  logic signed [15:0]         b_re,
  input  logic signed [15:0]         b_im,
  input  logic signed [22:0]         addend_re,
  input  logic signed [22:0]         addend_im,
  input  logic [1:0]                 addend_shift,
  input  logic signed [ACC_BITS-1:0] bias_re,
  input  logic signed [ACC_BITS-1:0] bias_im,
  input  logic [TAG_BITS-1:0]        tag,
  output logic                       result_valid,
  output logic signed [ACC_BITS-1:0] result_re,
  output logic signed [ACC_BITS-1:0] result_im,
  output logic [TAG_BITS-1:0]        result_tag
);

  localparam int STAGES = 5;

  // Control and addend along the stages
  logic [STAGES-1:0]          valid;
  logic [STAGES-1:0]          first_stage;
  logic [STAGES-1:0]          last_stage;
  logic [TAG_BITS-1:0]        tag_stage [STAGES];
  logic signed [22:0]         addend_re_0;
  logic signed [22:0]         addend_im_0;
  logic [1:0]                 shift_0;
  logic signed [ACC_BITS-1:0] bias_re_0;
  logic signed [ACC_BITS-1:0] bias_im_0;
  logic signed [ACC_BITS-1:0] bias_re_1;
  logic signed [ACC_BITS-1:0] bias_im_1;
  logic signed [ACC_BITS-1:0] addend_scaled_re;
  logic signed [ACC_BITS-1:0] addend_scaled_im;
  logic signed [ACC_BITS-1:0] addend_re_1;
  logic signed [ACC_BITS-1:0] addend_im_1;
  logic signed [ACC_BITS-1:0] base_re_2;
  logic signed [ACC_BITS-1:0] base_im_2;
  logic signed [ACC_BITS-1:0] base_re_3;
  logic signed [ACC_BITS-1:0] base_im_3;
  logic signed [ACC_BITS-1:0] base_re_4;
  logic signed [ACC_BITS-1:0] base_im_4;

  // Operands
  logic signed [15:0] a_re_0;
  logic signed [15:0] a_im_0;
  logic signed [15:0] b_re_0;
  logic signed [15:0] b_im_0;

  // Nibble products of each real product: rr = a_re b_re, ii = a_im b_im, ri = a_re b_im, ir = a_im b_re
  logic signed [20:0] nibble_rr [4];
  logic signed [20:0] nibble_ii [4];
  logic signed [20:0] nibble_ri [4];
  logic signed [20:0] nibble_ir [4];

  // Byte products
  logic signed [24:0] low_rr;
  logic signed [24:0] low_ii;
  logic signed [24:0] low_ri;
  logic signed [24:0] low_ir;
  logic signed [24:0] high_rr;
  logic signed [24:0] high_ii;
  logic signed [24:0] high_ri;
  logic signed [24:0] high_ir;

  // Complex halves
  logic signed [25:0] low_re;
  logic signed [25:0] low_im;
  logic signed [25:0] high_re;
  logic signed [25:0] high_im;

  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  logic signed [ACC_BITS-1:0] start_re;
  logic signed [ACC_BITS-1:0] start_im;

  // Advance the control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], issue};
    end
    first_stage <= {first_stage[STAGES-2:0], first};
    last_stage <= {last_stage[STAGES-2:0], last};
    tag_stage[0] <= tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_stage[stage] <= tag_stage[stage-1];
    end
  end

  // Capture the operands
  always_ff @(posedge clk) begin
    a_re_0 <= a_re;
    a_im_0 <= a_im;
    b_re_0 <= b_re;
    b_im_0 <= b_im;
    addend_re_0 <= addend_re;
    addend_im_0 <= addend_im;
    shift_0 <= addend_shift;
    bias_re_0 <= bias_re;
    bias_im_0 <= bias_im;
  end

  // Place the addend: none, 8x, 64x or 4096x
  always_comb begin
    case (shift_0)
      2'd1: begin
        addend_scaled_re = ACC_BITS'(addend_re_0) <<< 3;
        addend_scaled_im = ACC_BITS'(addend_im_0) <<< 3;
      end
      2'd2: begin
        addend_scaled_re = ACC_BITS'(addend_re_0) <<< 6;
        addend_scaled_im = ACC_BITS'(addend_im_0) <<< 6;
      end
      2'd3: begin
        addend_scaled_re = ACC_BITS'(addend_re_0) <<< 12;
        addend_scaled_im = ACC_BITS'(addend_im_0) <<< 12;
      end
      default: begin
        addend_scaled_re = '0;
        addend_scaled_im = '0;
      end
    endcase
  end

  // Multiply by each nibble of b; the top nibble carries the sign
  always_ff @(posedge clk) begin
    for (int nibble = 0; nibble < 3; nibble++) begin
      nibble_rr[nibble] <= a_re_0 * $signed({1'b0, b_re_0[4*nibble +: 4]});
      nibble_ii[nibble] <= a_im_0 * $signed({1'b0, b_im_0[4*nibble +: 4]});
      nibble_ri[nibble] <= a_re_0 * $signed({1'b0, b_im_0[4*nibble +: 4]});
      nibble_ir[nibble] <= a_im_0 * $signed({1'b0, b_re_0[4*nibble +: 4]});
    end
    nibble_rr[3] <= a_re_0 * $signed(b_re_0[15:12]);
    nibble_ii[3] <= a_im_0 * $signed(b_im_0[15:12]);
    nibble_ri[3] <= a_re_0 * $signed(b_im_0[15:12]);
    nibble_ir[3] <= a_im_0 * $signed(b_re_0[15:12]);
    addend_re_1 <= addend_scaled_re;
    addend_im_1 <= addend_scaled_im;
    bias_re_1 <= bias_re_0;
    bias_im_1 <= bias_im_0;
  end

  // Join nibble pairs into byte products, and add the rounding bias to the addend
  always_ff @(posedge clk) begin
    low_rr <= 25'(nibble_rr[0]) + (25'(nibble_rr[1]) <<< 4);
    low_ii <= 25'(nibble_ii[0]) + (25'(nibble_ii[1]) <<< 4);
    low_ri <= 25'(nibble_ri[0]) + (25'(nibble_ri[1]) <<< 4);
    low_ir <= 25'(nibble_ir[0]) + (25'(nibble_ir[1]) <<< 4);
    high_rr <= 25'(nibble_rr[2]) + (25'(nibble_rr[3]) <<< 4);
    high_ii <= 25'(nibble_ii[2]) + (25'(nibble_ii[3]) <<< 4);
    high_ri <= 25'(nibble_ri[2]) + (25'(nibble_ri[3]) <<< 4);
    high_ir <= 25'(nibble_ir[2]) + (25'(nibble_ir[3]) <<< 4);
    base_re_2 <= addend_re_1 + bias_re_1;
    base_im_2 <= addend_im_1 + bias_im_1;
  end

  // Combine the real and imaginary halves
  always_ff @(posedge clk) begin
    low_re <= 26'(low_rr) - 26'(low_ii);
    low_im <= 26'(low_ri) + 26'(low_ir);
    high_re <= 26'(high_rr) - 26'(high_ii);
    high_im <= 26'(high_ri) + 26'(high_ir);
    base_re_3 <= base_re_2;
    base_im_3 <= base_im_2;
  end

  // Join the halves
  always_ff @(posedge clk) begin
    product_re <= (34'(high_re) <<< 8) + 34'(low_re);
    product_im <= (34'(high_im) <<< 8) + 34'(low_im);
    base_re_4 <= base_re_3;
    base_im_4 <= base_im_3;
  end

  // Accumulate
  assign start_re = first_stage[STAGES-1] ? base_re_4 : result_re;
  assign start_im = first_stage[STAGES-1] ? base_im_4 : result_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid[STAGES-1] & last_stage[STAGES-1];
    end
    if (valid[STAGES-1]) begin
      result_re <= start_re + ACC_BITS'(product_re);
      result_im <= start_im + ACC_BITS'(product_im);
      result_tag <= tag_stage[STAGES-1];
    end
  end

endmodule
