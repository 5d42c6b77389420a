// Response framer

module beq_response_framer (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [31:0] first_word,
  input  logic [31:0] second_word,
  input  logic        two_words,
  output logic        busy,

  output logic        response_valid,
  output logic        response_last,
  output logic [31:0] response_data,
  input  logic        response_ready
);

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    SECOND
  } state_t;

  state_t      state_q;
  logic [31:0] first_q;
  logic [31:0] second_q;
  logic        two_q;
  logic        taken;

  assign taken = response_valid & response_ready;

  // Hold the words of one response
  always_ff @(posedge clk) begin
    if (start & (state_q == IDLE)) begin
      first_q <= first_word;
      second_q <= second_word;
      two_q <= two_words;
    end
  end

  // Send them in order
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= FIRST;
          end
        end
        FIRST: begin
          if (taken & two_q) begin
            state_q <= SECOND;
          end else if (taken) begin
            state_q <= IDLE;
          end
        end
        default: begin
          if (taken) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);
  assign response_valid = (state_q != IDLE);
  assign response_last = (state_q == SECOND) | ((state_q == FIRST) & ~two_q);
  assign response_data = (state_q == SECOND) ? second_q : first_q;

endmodule
