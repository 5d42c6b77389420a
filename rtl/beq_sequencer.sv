// Burst sequencer

module beq_sequencer
  import beq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] count,

  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  logic [31:0] descriptor_start,
  input  logic [15:0] descriptor_length,
  input  logic [7:0]  descriptor_onu,
  input  logic [5:0]  descriptor_slot,
  input  logic        descriptor_warm,
  input  logic        descriptor_writeback,
  input  logic [3:0]  step,
  input  logic [15:0] lambda,

  output logic        accepted,
  output logic        reject_short,
  output logic        reject_late,
  output logic        reject_horizon,
  output logic        reject_overlap,
  output logic        rls_overrun,

  output logic        burst_start,
  output logic        burst_window,
  output logic [15:0] burst_lambda,
  output logic        warm_request,
  output logic        warm_wanted,
  output logic [5:0]  warm_slot,

  input  logic        seed_valid,
  input  logic        rls_done,
  output logic        shadow_load,

  output logic        delayed_active,
  output logic        swap,
  output logic        payload,
  output logic [3:0]  burst_step,
  output logic [7:0]  burst_onu,
  output logic        writeback_request,
  output logic [5:0]  writeback_slot
);

  localparam int PENDING_BITS = 32 + 16 + 16 + 4 + 16;
  localparam int FLIGHT_BITS = 32 + 16 + 16 + 4;
  localparam int INPUT_TO_DELAYED = DL + 15;
  localparam int WARM_PHASE = PREAMBLE_SYMBOLS + P_LATENCY;
  localparam int LOAD_PHASE = 16;
  localparam int SWAP_PHASE = 24;
  localparam int END_MARGIN = 13;

  // Start the delayed count behind zero, with carries that match it
  localparam logic [31:0] DELAYED_COUNT_RESET = -32'(INPUT_TO_DELAYED);
  localparam logic [3:1]  DELAYED_CARRY_RESET = {DELAYED_COUNT_RESET[23:0] == 24'hFFFFFF,
                                                 DELAYED_COUNT_RESET[15:0] == 16'hFFFF,
                                                 DELAYED_COUNT_RESET[7:0] == 8'hFF};

  // Check incoming descriptors
  logic        pending_full;
  logic        pending_empty;
  logic [31:0] accept_key;
  logic [15:0] accept_length;
  logic [15:0] accept_tag;
  logic [3:0]  accept_step;
  logic [15:0] accept_lambda;

  beq_seq_check #(
    .KEY_OFFSET (-2)
  ) check (
    .clk               (clk),
    .rst               (rst),
    .count             (count),
    .descriptor_valid  (descriptor_valid),
    .descriptor_ready  (descriptor_ready),
    .descriptor_start  (descriptor_start),
    .descriptor_length (descriptor_length),
    .descriptor_tag    ({descriptor_onu, descriptor_slot, descriptor_warm, descriptor_writeback}),
    .step              (step),
    .lambda            (lambda),
    .queue_full        (pending_full),
    .accept            (accepted),
    .accept_key        (accept_key),
    .accept_length     (accept_length),
    .accept_tag        (accept_tag),
    .accept_step       (accept_step),
    .accept_lambda     (accept_lambda),
    .reject_short      (reject_short),
    .reject_late       (reject_late),
    .reject_horizon    (reject_horizon),
    .reject_overlap    (reject_overlap)
  );

  // Queue accepted bursts until their start
  logic [PENDING_BITS-1:0] pending_head;
  logic [31:0]             pending_key;
  logic [15:0]             pending_length;
  logic [15:0]             pending_tag;
  logic [3:0]              pending_step;
  logic [15:0]             pending_lambda;
  logic                    input_load;

  beq_seq_fifo #(
    .WIDTH (PENDING_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) pending_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (accepted),
    .push_data ({accept_key, accept_length, accept_tag, accept_step, accept_lambda}),
    .pop       (input_load),
    .head      (pending_head),
    .empty     (pending_empty),
    .full      (pending_full)
  );

  assign {pending_key, pending_length, pending_tag, pending_step, pending_lambda} = pending_head;

  // Match the start one step ahead
  logic input_match_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_match_q <= 1'b0;
    end else if (valid) begin
      input_match_q <= ~pending_empty & ~input_match_q & (count == pending_key);
    end
  end

  assign input_load = valid & input_match_q;

  // Run the input side of the burst
  logic       input_active_q;
  logic [5:0] input_phase_q;
  logic [5:0] input_slot_q;
  logic       input_warm_q;
  logic [15:0] input_lambda_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_active_q <= 1'b0;
      input_phase_q <= '0;
    end else if (input_load) begin
      input_active_q <= 1'b1;
      input_phase_q <= '0;
    end else if (valid & input_active_q) begin
      input_phase_q <= input_phase_q + 6'd1;
      if (input_phase_q == 6'(WARM_PHASE)) begin
        input_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_load) begin
      input_slot_q <= pending_tag[7:2];
      input_warm_q <= pending_tag[1];
      input_lambda_q <= pending_lambda;
    end
  end

  assign burst_start = valid & input_active_q & (input_phase_q == 6'd0);
  assign burst_window = input_load | input_active_q;
  assign burst_lambda = input_lambda_q;
  assign warm_request = valid & input_active_q & (input_phase_q == 6'(WARM_PHASE));
  assign warm_wanted = input_warm_q;
  assign warm_slot = input_slot_q;

  // Carry burst contexts to the delayed side
  logic [FLIGHT_BITS-1:0] flight_head;
  logic                   flight_empty;
  logic [31:0]            flight_key;
  logic [15:0]            flight_length;
  logic [15:0]            flight_tag;
  logic [3:0]             flight_step;
  logic                   delayed_load;

  beq_seq_fifo #(
    .WIDTH (FLIGHT_BITS),
    .DEPTH (2)
  ) flight_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (input_load),
    .push_data ({pending_key, pending_length, pending_tag, pending_step}),
    .pop       (delayed_load),
    .head      (flight_head),
    .empty     (flight_empty),
    .full      ()
  );

  assign {flight_key, flight_length, flight_tag, flight_step} = flight_head;

  // Count behind the input side by the delayed-side offset
  // This copy of the valid-cycle count runs INPUT_TO_DELAYED steps behind, so a context keeps the key of
  // its input side and no add sits between the two queues. It steps in bytes like the input counter.
  logic [31:0] delayed_count_q;
  logic [3:1]  delayed_carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_count_q <= DELAYED_COUNT_RESET;
      delayed_carry_q <= DELAYED_CARRY_RESET;
    end else if (valid) begin
      delayed_count_q[7:0] <= delayed_count_q[7:0] + 8'd1;
      delayed_count_q[15:8] <= delayed_count_q[15:8] + 8'(delayed_carry_q[1]);
      delayed_count_q[23:16] <= delayed_count_q[23:16] + 8'(delayed_carry_q[2]);
      delayed_count_q[31:24] <= delayed_count_q[31:24] + 8'(delayed_carry_q[3]);
      delayed_carry_q[1] <= (delayed_count_q[7:0] == 8'hFE);
      delayed_carry_q[2] <= (delayed_count_q[15:0] == 16'hFFFE);
      delayed_carry_q[3] <= (delayed_count_q[23:0] == 24'hFFFFFE);
    end
  end

  logic delayed_match_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_match_q <= 1'b0;
    end else if (valid) begin
      delayed_match_q <= ~flight_empty & ~delayed_match_q & (delayed_count_q == flight_key);
    end
  end

  assign delayed_load = valid & delayed_match_q;

  // Run the delayed side of the burst
  // The phase counts only up to the first payload symbol. The payload count then runs against the length,
  // and a short tail count places the write-back and the end, so no phase is formed by an add.
  logic        delayed_active_q;
  logic [5:0]  delayed_phase_q;
  logic [15:0] length_q;
  logic [15:0] payload_count_q;
  logic        payload_carry_q;
  logic [3:0]  tail_q;
  logic [7:0]  onu_q;
  logic [5:0]  writeback_slot_q;
  logic        writeback_wanted_q;
  logic [3:0]  step_q;
  logic        swap_q;
  logic        payload_q;
  logic        payload_last;

  always_ff @(posedge clk) begin
    if (delayed_load) begin
      length_q <= flight_length;
      onu_q <= flight_tag[15:8];
      writeback_slot_q <= flight_tag[7:2];
      writeback_wanted_q <= flight_tag[0];
      step_q <= flight_step;
    end
  end

  assign payload_last = payload_q & (payload_count_q == length_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_active_q <= 1'b0;
      delayed_phase_q <= '0;
      tail_q <= '0;
      swap_q <= 1'b0;
      payload_q <= 1'b0;
    end else if (delayed_load) begin
      delayed_active_q <= 1'b1;
      delayed_phase_q <= 6'(LOAD_PHASE);
      tail_q <= '0;
      swap_q <= 1'b0;
      payload_q <= 1'b0;
    end else if (valid & delayed_active_q) begin
      if (delayed_phase_q != 6'(PAYLOAD_START)) begin
        delayed_phase_q <= delayed_phase_q + 6'd1;
      end
      swap_q <= (delayed_phase_q == 6'(SWAP_PHASE - 1));
      if (delayed_phase_q == 6'(PAYLOAD_START - 1)) begin
        payload_q <= 1'b1;
      end else if (payload_last) begin
        payload_q <= 1'b0;
      end
      if (payload_last || tail_q != 4'd0) begin
        tail_q <= tail_q + 4'd1;
      end
      if (tail_q == 4'(END_MARGIN)) begin
        delayed_active_q <= 1'b0;
      end
    end
  end

  // Count payload symbols from 1 in two bytes
  // The high byte adds a carry registered at the step before, as in the valid-cycle counter.
  always_ff @(posedge clk) begin
    if (valid & delayed_active_q) begin
      if (delayed_phase_q == 6'(PAYLOAD_START - 1)) begin
        payload_count_q <= 16'd1;
        payload_carry_q <= 1'b0;
      end else if (payload_q) begin
        payload_count_q[7:0] <= payload_count_q[7:0] + 8'd1;
        payload_count_q[15:8] <= payload_count_q[15:8] + 8'(payload_carry_q);
        payload_carry_q <= (payload_count_q[7:0] == 8'hFE);
      end
    end
  end

  assign delayed_active = delayed_active_q;
  assign swap = swap_q;
  assign payload = payload_q;
  assign burst_step = step_q;
  assign burst_onu = onu_q;
  assign writeback_request = valid & delayed_active_q & writeback_wanted_q & (tail_q == 4'(WB));
  assign writeback_slot = writeback_slot_q;

  // Load the shadow with the seed, then with the refined taps
  // A done on the swap edge is dropped, so that burst runs on the seed already in the shadow.
  logic refined_q;
  logic swap_now;

  assign swap_now = valid & swap_q;
  assign shadow_load = (seed_valid | rls_done) & ~swap_now;

  // Count a swap that finds no refined taps
  always_ff @(posedge clk) begin
    if (rst) begin
      refined_q <= 1'b0;
    end else if (swap_now) begin
      refined_q <= 1'b0;
    end else if (rls_done) begin
      refined_q <= 1'b1;
    end else if (seed_valid) begin
      refined_q <= 1'b0;
    end
  end

  assign rls_overrun = swap_now & ~refined_q;

endmodule
