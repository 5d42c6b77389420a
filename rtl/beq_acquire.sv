// Burst acquisition and RLS unit
module beq_acquire #(
  parameter int TAPS = beq_pkg::TAPS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   en,
  input  logic                   scan_en,
  input  logic [63:0]            sample,
  input  logic                   start,
  input  logic [15:0]            lambda,
  input  logic                   warm_valid,
  input  logic                   warm_use,
  input  logic [TAPS*4*36-1:0]   warm_acc,
  output logic                   busy,
  output logic                   seed_valid,
  output logic                   done,
  output logic [TAPS*4*36-1:0]   working_set,
  output logic                   overrun
);

  localparam int STOKES_LAST = 32;
  localparam int TRAIN_FIRST = 31;
  localparam int TRAIN_LAST = 48;

  logic [5:0] index_q;
  logic [5:0] index;
  logic       collecting;
  logic       active;
  logic       next_bank;
  logic       bank;

  logic       stokes_done;
  logic       seed_ready;
  logic       training_done;
  logic       warm_seen;
  logic       warm_selected;
  logic       go;

  logic signed [22:0] power_x;
  logic signed [22:0] power_y;
  logic signed [22:0] cross_re;
  logic signed [22:0] cross_im;

  logic               rotation_done;
  logic [16:0]        seed_gain;
  logic signed [17:0] seed_cross_re;
  logic signed [17:0] seed_cross_im;
  logic [2:0]         shift;

  logic        train_write;
  logic        train_read;
  logic [4:0]  train_offset;
  logic [63:0] train_data;
  logic [6:0]  train_addr;

  logic rls_busy;
  logic rls_done;

  // Count the burst's samples from t0
  assign index = start ? 6'd0 : index_q;
  assign active = start | collecting;

  always_ff @(posedge clk) begin
    if (rst) begin
      collecting <= 1'b0;
      index_q <= '0;
    end else if (en && active) begin
      index_q <= index + 6'd1;
      collecting <= (index < 6'(TRAIN_LAST));
    end
  end

  // Choose the training bank by burst parity
  always_ff @(posedge clk) begin
    if (rst) begin
      next_bank <= 1'b0;
      bank <= 1'b0;
    end else if (start) begin
      bank <= next_bank;
      next_bank <= ~next_bank;
    end
  end

  // Stokes sums over the preamble
  beq_stokes stokes (
    .clk      (clk),
    .rst      (rst),
    .en       (en),
    .scan_en  (scan_en),
    .sample   (sample),
    .load     (collecting && index == 6'd1),
    .add      (collecting && index >= 6'd2 && index <= 6'(STOKES_LAST)),
    .power_x  (power_x),
    .power_y  (power_y),
    .cross_re (cross_re),
    .cross_im (cross_im)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stokes_done <= 1'b0;
    end else begin
      stokes_done <= en && collecting && index == 6'(STOKES_LAST);
    end
  end

  beq_rotation rotation (
    .clk           (clk),
    .rst           (rst | start),
    .start         (stokes_done),
    .power_x       (power_x),
    .power_y       (power_y),
    .cross_re      (cross_re),
    .cross_im      (cross_im),
    .done          (rotation_done),
    .gain          (seed_gain),
    .cross_gain_re (seed_cross_re),
    .cross_gain_im (seed_cross_im),
    .shift         (shift)
  );

  // Write the training words, one guard symbol each side
  assign train_write = en && collecting && index >= 6'(TRAIN_FIRST) && index <= 6'(TRAIN_LAST);
  assign train_addr = train_write ? {bank, 6'(index - 6'(TRAIN_FIRST))} : {bank, 1'b0, train_offset};

  beq_sram_train training (
    .clk   (clk),
    .ce    (train_write | train_read),
    .we    (train_write),
    .addr  (train_addr),
    .wdata (sample),
    .rdata (train_data)
  );

  // Start RLS once the seed, the training words and the warm decision are in
  assign go = seed_ready && training_done && warm_seen && !rls_busy;

  always_ff @(posedge clk) begin
    if (rst || start || go) begin
      seed_ready <= 1'b0;
      training_done <= 1'b0;
      warm_seen <= 1'b0;
      warm_selected <= 1'b0;
    end else begin
      if (rotation_done) begin
        seed_ready <= 1'b1;
      end
      if (train_write && index == 6'(TRAIN_LAST)) begin
        training_done <= 1'b1;
      end
      if (warm_valid) begin
        warm_seen <= 1'b1;
        warm_selected <= warm_use;
      end
    end
  end

  beq_rls #(
    .TAPS (TAPS)
  ) rls (
    .clk           (clk),
    .rst           (rst),
    .burst_start   (start),
    .lambda        (lambda),
    .warm_load     (warm_valid && warm_use && !start && !rst),
    .warm_acc      (warm_acc),
    .go            (go),
    .go_warm       (warm_selected),
    .seed_gain     (seed_gain),
    .seed_cross_re (seed_cross_re),
    .seed_cross_im (seed_cross_im),
    .shift         (shift),
    .train_read    (train_read),
    .train_offset  (train_offset),
    .train_data    (train_data),
    .working_set   (working_set),
    .loaded        (seed_valid),
    .done          (rls_done),
    .busy          (rls_busy)
  );

  // Report the burst state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      overrun <= 1'b0;
      done <= 1'b0;
    end else begin
      overrun <= start && busy;
      done <= rls_done;
      // Keep busy through the done cycle so that the unit clock clears the strobe
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
