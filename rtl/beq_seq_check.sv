// Descriptor checks

module beq_seq_check
  import beq_pkg::*;
#(
  parameter int KEY_OFFSET = -2
) (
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
  output logic [31:0] accept_key,
  output logic [15:0] accept_length,
  output logic [15:0] accept_tag,
  output logic [3:0]  accept_step,
  output logic [15:0] accept_lambda,
  output logic        reject_short,
  output logic        reject_late,
  output logic        reject_horizon,
  output logic        reject_overlap
);

  typedef enum logic [1:0] {
    IDLE,
    ADD,
    FLAGS,
    DECIDE
  } state_t;

  localparam logic [31:0] END_OFFSET = 32'(PAYLOAD_START);
  localparam logic [31:0] START_OFFSET = 32'(KEY_OFFSET);

  state_t      state_q;
  logic [1:0]  byte_q;
  logic [31:0] count_q;
  logic [31:0] lead_q;
  logic [31:0] gap_q;
  logic [31:0] end_q;
  logic [31:0] key_q;
  logic        lead_carry_q;
  logic        gap_carry_q;
  logic [1:0]  end_carry_q;
  logic        key_carry_q;
  logic        short_q;
  logic        late_q;
  logic        horizon_q;
  logic        behind_q;
  logic [31:0] last_end_q;
  logic        end_valid_q;
  logic        begin_check;
  logic        decide;
  logic        overlap;

  // Start when the queue has room
  // The parser holds the descriptor until ready, so only the count is captured. The descriptor is taken
  // in the cycle of the decision, so the next packet never sees the counters before it.
  assign begin_check = (state_q == IDLE) & descriptor_valid & ~queue_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      byte_q <= '0;
    end else if (!descriptor_valid) begin
      state_q <= IDLE;
      byte_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (!queue_full) begin
            state_q <= ADD;
          end
        end
        ADD: begin
          byte_q <= byte_q + 2'd1;
          if (byte_q == 2'd3) begin
            state_q <= FLAGS;
          end
        end
        FLAGS: begin
          state_q <= DECIDE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (begin_check) begin
      count_q <= count;
    end
  end

  // Form the differences and sums one byte per cycle
  // Each sum shifts in from the top and is complete after the fourth byte. The carries start at 1 for
  // the differences and at 0 for the sums.
  logic [7:0] start_byte;
  logic [7:0] count_byte;
  logic [7:0] last_end_byte;
  logic [7:0] length_byte;
  logic [8:0] lead_sum;
  logic [8:0] gap_sum;
  logic [9:0] end_sum;
  logic [8:0] key_sum;

  assign start_byte = descriptor_start[8*byte_q +: 8];
  assign count_byte = count_q[8*byte_q +: 8];
  assign last_end_byte = last_end_q[8*byte_q +: 8];
  assign length_byte = (byte_q[1] == 1'b0) ? descriptor_length[8*byte_q[0] +: 8] : 8'h00;

  assign lead_sum = 9'(start_byte) + 9'({1'b0, ~count_byte}) + 9'(lead_carry_q);
  assign gap_sum = 9'(start_byte) + 9'({1'b0, ~last_end_byte}) + 9'(gap_carry_q);
  assign end_sum = 10'(start_byte) + 10'(length_byte) + 10'(END_OFFSET[8*byte_q +: 8]) + 10'(end_carry_q);
  assign key_sum = 9'(start_byte) + 9'(START_OFFSET[8*byte_q +: 8]) + 9'(key_carry_q);

  always_ff @(posedge clk) begin
    if (begin_check) begin
      lead_carry_q <= 1'b1;
      gap_carry_q <= 1'b1;
      end_carry_q <= 2'd0;
      key_carry_q <= 1'b0;
    end else if (state_q == ADD) begin
      lead_q <= {lead_sum[7:0], lead_q[31:8]};
      gap_q <= {gap_sum[7:0], gap_q[31:8]};
      end_q <= {end_sum[7:0], end_q[31:8]};
      key_q <= {key_sum[7:0], key_q[31:8]};
      lead_carry_q <= lead_sum[8];
      gap_carry_q <= gap_sum[8];
      end_carry_q <= end_sum[9:8];
      key_carry_q <= key_sum[8];
    end
  end

  // Register each reason
  always_ff @(posedge clk) begin
    if (state_q == FLAGS) begin
      short_q <= (descriptor_length < 16'(MIN_PAYLOAD));
      late_q <= $signed(lead_q) < $signed(32'(MIN_LEAD));
      horizon_q <= lead_q > HORIZON;
      behind_q <= gap_q[31];
    end
  end

  // Decide in the specified order
  assign decide = ~rst & descriptor_valid & (state_q == DECIDE);
  assign overlap = end_valid_q & behind_q;

  assign descriptor_ready = decide;
  assign accept = decide & ~short_q & ~late_q & ~horizon_q & ~overlap;
  assign reject_short = decide & short_q;
  assign reject_late = decide & ~short_q & late_q;
  assign reject_horizon = decide & ~short_q & ~late_q & horizon_q;
  assign reject_overlap = decide & ~short_q & ~late_q & ~horizon_q & overlap;

  assign accept_key = key_q;
  assign accept_length = descriptor_length;
  assign accept_tag = descriptor_tag;
  assign accept_step = step;
  assign accept_lambda = lambda;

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
