// Tap store controller

module beq_tap_store
  import beq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        writeback_request,
  input  logic [5:0]                  writeback_slot,
  input  logic [WORKING_SET_BITS-1:0] accumulators,

  input  logic                        warm_request,
  input  logic                        warm_wanted,
  input  logic [5:0]                  warm_slot,
  output logic                        warm_valid,
  output logic                        warm_use,
  output logic                        warm_fail,
  output logic [WORKING_SET_BITS-1:0] warm_acc,

  input  logic                        slot_read_request,
  input  logic                        slot_write_request,
  input  logic                        slot_write_raw,
  input  logic [5:0]                  config_slot,
  input  logic [SLOT_BITS-1:0]        window,
  output logic                        config_done,
  output logic [21:0]                 config_status,
  output logic                        window_load,
  output logic [SLOT_BITS-1:0]        window_data
);

  localparam int CHUNK_BITS = 64;
  localparam int CHUNKS = SLOT_CHECKED_BITS / CHUNK_BITS;

  typedef enum logic [2:0] {
    IDLE,
    READ_ISSUE,
    READ_CAPTURE,
    CHECK,
    WRITE,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    USE_WRITEBACK,
    USE_WARM,
    USE_SLOT_READ,
    USE_SLOT_WRITE
  } purpose_t;

  state_t   state_q;
  purpose_t purpose_q;

  logic                         writeback_pending_q;
  logic [5:0]                   writeback_slot_q;
  logic                         warm_pending_q;
  logic                         warm_first_q;
  logic [5:0]                   warm_slot_q;
  logic                         cold_q;
  logic                         writeback_first;
  logic                         grant_writeback;
  logic                         grant_warm;
  logic                         grant_slot_write;
  logic                         grant_slot_read;
  logic [SLOT_CHECKED_BITS-1:0] check_q;
  logic [15:0]                  code_q;
  logic                         check_clk;
  logic                         check_load;
  logic [15:0]                  crc_q;
  logic [15:0]                  crc_next;
  logic [2:0]                   chunk_q;
  logic                         memory_ce_q;
  logic                         memory_we_q;
  logic [5:0]                   memory_address_q;
  logic [SLOT_BITS-1:0]         memory_data;
  logic [SLOT_BITS-1:0]         write_word;
  logic                         check_right;
  logic                         raw_q;

  // Hold burst requests until served
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_pending_q <= 1'b0;
      warm_pending_q <= 1'b0;
      warm_first_q <= 1'b0;
    end else begin
      if (writeback_request) begin
        writeback_pending_q <= 1'b1;
      end else if (grant_writeback) begin
        writeback_pending_q <= 1'b0;
      end
      if (warm_request & warm_wanted) begin
        warm_pending_q <= 1'b1;
        warm_first_q <= ~writeback_pending_q & ~writeback_request;
      end else if (grant_warm) begin
        warm_pending_q <= 1'b0;
        warm_first_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_request) begin
      writeback_slot_q <= writeback_slot;
    end
    if (warm_request) begin
      warm_slot_q <= warm_slot;
    end
  end

  // Serve bursts in valid-cycle order, write-back first on a tie
  assign writeback_first = writeback_pending_q & ~(warm_pending_q & warm_first_q);

  always_comb begin
    grant_writeback = 1'b0;
    grant_warm = 1'b0;
    grant_slot_write = 1'b0;
    grant_slot_read = 1'b0;
    if (state_q == IDLE) begin
      if (writeback_first) begin
        grant_writeback = 1'b1;
      end else if (warm_pending_q) begin
        grant_warm = 1'b1;
      end else if (slot_write_request) begin
        grant_slot_write = 1'b1;
      end else if (slot_read_request) begin
        grant_slot_read = 1'b1;
      end
    end
  end

  // Step the access
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      memory_ce_q <= 1'b0;
      memory_we_q <= 1'b0;
    end else begin
      memory_ce_q <= 1'b0;
      memory_we_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (grant_writeback | grant_slot_write) begin
            state_q <= CHECK;
          end else if (grant_warm | grant_slot_read) begin
            state_q <= READ_ISSUE;
            memory_ce_q <= 1'b1;
          end
        end
        READ_ISSUE: begin
          state_q <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          state_q <= CHECK;
        end
        CHECK: begin
          if (chunk_q == 3'(CHUNKS - 1)) begin
            if (purpose_q == USE_WRITEBACK || purpose_q == USE_SLOT_WRITE) begin
              state_q <= WRITE;
              memory_ce_q <= 1'b1;
              memory_we_q <= 1'b1;
            end else begin
              state_q <= DONE;
            end
          end
        end
        WRITE: begin
          state_q <= DONE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant_writeback) begin
      purpose_q <= USE_WRITEBACK;
      memory_address_q <= writeback_slot_q;
    end else if (grant_warm) begin
      purpose_q <= USE_WARM;
      memory_address_q <= warm_slot_q;
    end else if (grant_slot_write) begin
      purpose_q <= USE_SLOT_WRITE;
      raw_q <= slot_write_raw;
      memory_address_q <= config_slot;
    end else if (grant_slot_read) begin
      purpose_q <= USE_SLOT_READ;
      memory_address_q <= config_slot;
    end
  end

  // Load and rotate the checked bits
  assign check_load = grant_writeback | grant_slot_write | (state_q == READ_CAPTURE) | (state_q == CHECK);

  beq_clock_gate check_gate (
    .clk         (clk),
    .enable      (check_load | rst),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  // Select the source from local state only
  // Outside CHECK and READ_CAPTURE the gate opens only for a write-back or a slot write grant, so the wide
  // select needs only the pending write-back and leaves the parser's request to the gate enable.
  always_ff @(posedge check_clk) begin
    if (state_q == CHECK) begin
      check_q <= {check_q[SLOT_CHECKED_BITS-CHUNK_BITS-1:0], check_q[SLOT_CHECKED_BITS-1 -: CHUNK_BITS]};
    end else if (state_q == READ_CAPTURE) begin
      check_q <= memory_data[SLOT_CHECKED_BITS-1:0];
    end else if (writeback_first) begin
      check_q <= {15'h0, 1'b1, accumulators};
    end else begin
      check_q <= {window[SLOT_CHECKED_BITS-1:SLOT_VALID_BIT+1] & {15{slot_write_raw}}, window[SLOT_VALID_BIT:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == READ_CAPTURE) begin
      code_q <= memory_data[SLOT_CRC_LSB +: 16];
    end
  end

  // Run the check code over one chunk per cycle
  // A single-cycle code over 448 bits costs about 3,500 XOR cells, so the code is formed over seven cycles.
  beq_crc16 #(
    .CHUNK_BITS (CHUNK_BITS)
  ) crc_step (
    .state (crc_q),
    .chunk (check_q[SLOT_CHECKED_BITS-1 -: CHUNK_BITS]),
    .next  (crc_next)
  );

  always_ff @(posedge clk) begin
    if (state_q != CHECK) begin
      crc_q <= 16'hFFFF;
      chunk_q <= '0;
    end else begin
      crc_q <= crc_next;
      chunk_q <= chunk_q + 3'd1;
    end
  end

  // Access both macros as one slot
  assign write_word[SLOT_CHECKED_BITS-1:0] = check_q;
  assign write_word[SLOT_BITS-1:SLOT_CHECKED_BITS] = (purpose_q == USE_SLOT_WRITE && raw_q)
                                                   ? window[SLOT_BITS-1:SLOT_CHECKED_BITS]
                                                   : {48'h0, crc_q};

  beq_sram_taps memory (
    .clk   (clk),
    .ce    (memory_ce_q),
    .we    (memory_we_q),
    .addr  (memory_address_q),
    .wdata (write_word),
    .rdata (memory_data)
  );

  // Report the result
  assign check_right = (crc_q == code_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      cold_q <= 1'b0;
    end else begin
      cold_q <= warm_request & ~warm_wanted;
    end
  end

  assign warm_valid = cold_q | (state_q == DONE && purpose_q == USE_WARM);
  assign warm_use = ~cold_q & check_right & check_q[SLOT_VALID_BIT];

  // Register the failure for its counter
  // The count then moves one clock after the notice. A register read meets the warm load in no fixed
  // order, so no response depends on that clock, and the code compare stays out of the counter's cycle.
  logic warm_fail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      warm_fail_q <= 1'b0;
    end else begin
      warm_fail_q <= (state_q == DONE) && (purpose_q == USE_WARM) && !check_right;
    end
  end

  assign warm_fail = warm_fail_q;
  assign warm_acc = check_q[WORKING_SET_BITS-1:0];

  assign config_done = (state_q == DONE) && (purpose_q == USE_SLOT_READ || purpose_q == USE_SLOT_WRITE);
  assign window_load = (state_q == READ_CAPTURE) && (purpose_q == USE_SLOT_READ);
  assign window_data = memory_data;

  always_comb begin
    if (purpose_q == USE_SLOT_WRITE || (check_right && check_q[SLOT_VALID_BIT])) begin
      config_status = SLOT_OK;
    end else if (check_right) begin
      config_status = SLOT_EMPTY;
    end else begin
      config_status = SLOT_CHECK_FAILED;
    end
  end

endmodule
