// Sample input stage

module beq_input_stage #(
  parameter int VALID_COPIES = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    smp_valid,
  input  logic [63:0]             smp_data,
  input  logic                    acquire_open,
  output logic [63:0]             sample,
  output logic [63:0]             acquire_sample,
  output logic [VALID_COPIES-1:0] valid,
  output logic [31:0]             count
);

  logic                    count_clk;
  logic [31:0]             count_q;
  logic [63:0]             sample_q;
  logic [63:0]             acquire_q;
  logic [VALID_COPIES-1:0] valid_q;

  // Capture the port every cycle
  always_ff @(posedge clk) begin
    sample_q <= smp_data;
  end

  // Copy the port for the acquisition while its window is open
  // The copy holds between bursts, so that the Stokes products do not follow the sample stream. It has its
  // own flops, so that no gate of the window sits on the product paths and the products load only this copy.
  always_ff @(posedge clk) begin
    if (acquire_open) begin
      acquire_q <= smp_data;
    end
  end

  // Register one valid copy per enable branch
  // The copies are kept apart so that each drives only its own unit's gates. Synthesis merges equal flops even
  // with a keep attribute on the signal, so the flow marks the flops that drive every valid_copy as keep.
  for (genvar copy = 0; copy < VALID_COPIES; copy++) begin : g_valid
    logic valid_copy;

    always_ff @(posedge clk) begin
      valid_copy <= smp_valid & ~rst;
    end

    assign valid_q[copy] = valid_copy;
  end

  // Count valid cycles
  beq_clock_gate count_gate (
    .clk         (clk),
    .enable      (valid_q[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Step the low byte and carry into the upper bytes
  // Each upper byte adds a carry that was registered at the step before, when the bytes below it turned
  // all ones, so no carry runs further than eight bits in one cycle.
  logic [3:1] carry_q;

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_q <= '0;
      carry_q <= '0;
    end else begin
      count_q[7:0] <= count_q[7:0] + 8'd1;
      count_q[15:8] <= count_q[15:8] + 8'(carry_q[1]);
      count_q[23:16] <= count_q[23:16] + 8'(carry_q[2]);
      count_q[31:24] <= count_q[31:24] + 8'(carry_q[3]);
      carry_q[1] <= (count_q[7:0] == 8'hFE);
      carry_q[2] <= (count_q[15:0] == 16'hFFFE);
      carry_q[3] <= (count_q[23:0] == 24'hFFFFFE);
    end
  end

  assign sample = sample_q;
  assign acquire_sample = acquire_q;
  assign valid = valid_q;
  assign count = count_q;

endmodule
