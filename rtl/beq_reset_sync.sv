// Reset synchronizer
module beq_reset_sync (
  input  logic clk,
  input  logic rst_n_a,
  input  logic rst_n_b,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] reset_request;
  logic [1:0] reset_synced;

  // Synchronize each port on its own bit, so that the two asynchronous inputs never meet in a
  // gate ahead of the first flop.
  assign reset_request = {~rst_n_b, ~rst_n_a};

  beq_sync #(
    .WIDTH (2)
  ) reset_sync (
    .clk (clk),
    .d   (reset_request),
    .q   (reset_synced)
  );

  // Let the tester drive reset directly in scan mode
  assign rst = scan_mode ? ~rst_n_a : (reset_synced[0] | reset_synced[1]);

endmodule
