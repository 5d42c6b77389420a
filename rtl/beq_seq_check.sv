// Descriptor checks

module beq_seq_check
  import beq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] count,

  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  logic [31:0] descriptor_start,
  input  logic [15:0] descriptor_length,
  input  logic [15:0] descriptor_tag,
  input  logic [3:0]  step,
  input  logic [15:0] lambda,
  input  logic        queue_full,

  output logic        accept,
  output logic [31:0] accept_start,
  output logic [15:0] accept_length,
  output logic [15:0] accept_tag,
  output logic [3:0]  accept_step,
  output logic [15:0] accept_lambda,
  output logic        reject_short,
  output logic        reject_late,
  output logic        reject_horizon,
  output logic        reject_overlap
);

  logic        stage_a_q;
  logic        stage_b_q;
  logic [31:0] start_q;
  logic [15:0] length_q;
  logic [15:0] tag_q;
  logic [31:0] count_q;
  logic [3:0]  step_q;
  logic [15:0] lambda_q;
  logic [31:0] lead_q;
  logic [31:0] gap_q;
  logic        short_q;
  logic [31:0] end_q;
  logic [31:0] last_end_q;
  logic        end_valid_q;
  logic        late;
  logic        horizon;
  logic        overlap;
  logic        take;

  // Take one descriptor at a time
  assign descriptor_ready = ~rst & ~stage_a_q & ~stage_b_q & ~queue_full;
  assign take = descriptor_valid & descriptor_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      start_q <= descriptor_start;
      length_q <= descriptor_length;
      tag_q <= descriptor_tag;
      count_q <= count;
      step_q <= step;
      lambda_q <= lambda;
    end
  end

  // Form the differences
  always_ff @(posedge clk) begin
    if (stage_a_q) begin
      lead_q <= start_q - count_q;
      gap_q <= start_q - last_end_q;
      short_q <= (length_q < 16'(MIN_PAYLOAD));
      end_q <= start_q + 32'(PAYLOAD_START) + 32'(length_q);
    end
  end

  // Decide in the specified order
  assign late = $signed(lead_q) < $signed(32'(MIN_LEAD));
  assign horizon = lead_q > HORIZON;
  assign overlap = end_valid_q & gap_q[31];

  assign accept = stage_b_q & ~short_q & ~late & ~horizon & ~overlap;
  assign reject_short = stage_b_q & short_q;
  assign reject_late = stage_b_q & ~short_q & late;
  assign reject_horizon = stage_b_q & ~short_q & ~late & horizon;
  assign reject_overlap = stage_b_q & ~short_q & ~late & ~horizon & overlap;

  assign accept_start = start_q;
  assign accept_length = length_q;
  assign accept_tag = tag_q;
  assign accept_step = step_q;
  assign accept_lambda = lambda_q;

  // Sequence the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_a_q <= 1'b0;
      stage_b_q <= 1'b0;
    end else begin
      stage_a_q <= take;
      stage_b_q <= stage_a_q;
    end
  end

  // Track the end of the last accepted burst
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid_q <= 1'b0;
      last_end_q <= '0;
    end else if (accept) begin
      end_valid_q <= 1'b1;
      last_end_q <= end_q;
    end else if (count == last_end_q) begin
      end_valid_q <= 1'b0;
    end
  end

endmodule
