// Payload delay line

module beq_delay_line (
  input  logic        clk,
  input  logic        read_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        read_active,
  input  logic [63:0] sample,
  output logic [63:0] delayed
);

  localparam int PAIRS = 768;

  logic         write_clk;
  logic         phase_q;
  logic [9:0]   address_q;
  logic [63:0]  even_q;
  logic [2:0]   select;
  logic [2:0]   read_select_q;
  logic         read_pending_q;
  logic         read_bank_clk;
  logic         step_clk;
  logic [127:0] macro_data [3];
  logic [127:0] read_data;
  logic [127:0] read_q;
  logic [63:0]  odd_q;
  logic [63:0]  delayed_q;
  logic         read_now;
  logic         write_now;

  // Step the write side on every valid cycle
  beq_clock_gate write_gate (
    .clk         (clk),
    .enable      (valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      address_q <= '0;
    end else begin
      phase_q <= ~phase_q;
      if (phase_q) begin
        address_q <= (address_q == 10'(PAIRS - 1)) ? '0 : address_q + 10'd1;
      end
    end
  end

  // Hold the even sample of the pair
  always_ff @(posedge write_clk) begin
    even_q <= sample;
  end

  // Read the old pair on the even step, write the new pair on the odd step
  assign read_now = valid & ~phase_q & read_active & ~rst;
  assign write_now = valid & phase_q & ~rst;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      select[bank] = (address_q[9:8] == 2'(bank));
    end
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    beq_sram_delay memory (
      .clk   (clk),
      .ce    ((read_now | write_now) & select[bank]),
      .we    (write_now),
      .addr  (address_q[7:0]),
      .wdata ({sample, even_q}),
      .rdata (macro_data[bank])
    );
  end

  // Mark the clock after a read
  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      read_select_q <= '0;
    end else begin
      read_pending_q <= read_now;
      read_select_q <= select;
    end
  end

  // Register the macro output
  beq_clock_gate read_bank_gate (
    .clk         (read_clk),
    .enable      (read_pending_q | rst),
    .test_enable (scan_en),
    .gated_clk   (read_bank_clk)
  );

  assign read_data = ({128{read_select_q[0]}} & macro_data[0])
                   | ({128{read_select_q[1]}} & macro_data[1])
                   | ({128{read_select_q[2]}} & macro_data[2]);

  always_ff @(posedge read_bank_clk) begin
    read_q <= read_data;
  end

  // Unpack the pair over two steps
  beq_clock_gate step_gate (
    .clk         (read_clk),
    .enable      (valid | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    odd_q <= read_q[127:64];
    delayed_q <= phase_q ? odd_q : read_q[63:0];
  end

  assign delayed = delayed_q;

endmodule
