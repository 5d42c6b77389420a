// Configuration registers

module beq_config_regs
  import beq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 write_enable,
  input  logic [7:0]           write_address,
  input  logic [31:0]          write_data,
  input  logic [7:0]           read_address,
  output logic [31:0]          read_data,

  input  logic [31:0]          count,
  input  logic                 accepted,
  input  logic                 reject_short,
  input  logic                 reject_late,
  input  logic                 reject_horizon,
  input  logic                 reject_overlap,
  input  logic                 warm_fail,
  input  logic                 rls_overrun,
  input  logic                 packet_error,

  input  logic                 window_load,
  input  logic [SLOT_BITS-1:0] window_data,

  output logic [3:0]           step,
  output logic [15:0]          lambda,
  output logic [SLOT_BITS-1:0] window
);

  localparam int COUNTERS = 8;
  localparam int WORDS = SLOT_BITS / 32;

  logic [3:0]           step_q;
  logic [15:0]          lambda_q;
  logic [31:0]          counter_value [COUNTERS];
  logic [COUNTERS-1:0]  events;
  logic [SLOT_BITS-1:0] window_q;
  logic [31:0]          read_q;

  // Write the settings
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= STEP_RESET;
      lambda_q <= LAMBDA_RESET;
    end else if (write_enable) begin
      if (write_address == REG_STEP) begin
        step_q <= write_data[3:0];
      end
      if (write_address == REG_LAMBDA) begin
        lambda_q <= write_data[15:0];
      end
    end
  end

  // Count events
  assign events = {packet_error, rls_overrun, warm_fail, reject_overlap,
                   reject_horizon, reject_late, reject_short, accepted};

  // Step each counter by bytes
  // The carry into each upper byte is registered at the event before, when the bytes below it turned all
  // ones, so an event only enables the counter and no carry runs further than eight bits in one cycle.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] value_q;
    logic [3:1]  carry_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        value_q <= '0;
        carry_q <= '0;
      end else if (events[index]) begin
        value_q[7:0] <= value_q[7:0] + 8'd1;
        value_q[15:8] <= value_q[15:8] + 8'(carry_q[1]);
        value_q[23:16] <= value_q[23:16] + 8'(carry_q[2]);
        value_q[31:24] <= value_q[31:24] + 8'(carry_q[3]);
        carry_q[1] <= (value_q[7:0] == 8'hFE);
        carry_q[2] <= (value_q[15:0] == 16'hFFFE);
        carry_q[3] <= (value_q[23:0] == 24'hFFFFFE);
      end
    end

    assign counter_value[index] = value_q;
  end

  // Fill the window by word or from a slot
  for (genvar word = 0; word < WORDS; word++) begin : g_window
    logic        word_clk;
    logic        word_write;
    logic [31:0] word_q;

    assign word_write = write_enable && (write_address == REG_WINDOW_BASE + 8'(word));

    beq_clock_gate word_gate (
      .clk         (clk),
      .enable      (word_write | window_load | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word_q <= '0;
      end else if (window_load) begin
        word_q <= window_data[32*word +: 32];
      end else begin
        word_q <= write_data;
      end
    end

    assign window_q[32*word +: 32] = word_q;
  end

  // Select the read word
  always_ff @(posedge clk) begin
    if (read_address[7:4] == REG_WINDOW_BASE[7:4]) begin
      read_q <= window_q[32*read_address[3:0] +: 32];
    end else begin
      case (read_address)
        REG_ID:             read_q <= ID_VALUE;
        REG_STEP:           read_q <= {28'h0, step_q};
        REG_LAMBDA:         read_q <= {16'h0, lambda_q};
        REG_VALID_COUNT:    read_q <= count;
        REG_ACCEPTED:       read_q <= counter_value[0];
        REG_REJECT_SHORT:   read_q <= counter_value[1];
        REG_REJECT_LATE:    read_q <= counter_value[2];
        REG_REJECT_HORIZON: read_q <= counter_value[3];
        REG_REJECT_OVERLAP: read_q <= counter_value[4];
        REG_WARM_FAILS:     read_q <= counter_value[5];
        REG_RLS_OVERRUNS:   read_q <= counter_value[6];
        REG_PACKET_ERRORS:  read_q <= counter_value[7];
        default:            read_q <= '0;
      endcase
    end
  end

  assign step = step_q;
  assign lambda = lambda_q;
  assign window = window_q;
  assign read_data = read_q;

endmodule
