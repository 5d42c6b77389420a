// Context queue

module beq_seq_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   level_q;

  // Load the free entry under the write pointer every cycle, so that it holds push_data once pushed
  // The gate's clock arrives early in the tree, so its enable is taken from registers only and push
  // stays off it. A full queue closes every gate, since the write pointer then names the head.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    beq_clock_gate entry_gate (
      .clk         (clk),
      .enable      (((write_pointer_q == POINTER_BITS'(entry)) & ~full) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign storage[entry] = entry_q;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      level_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (push & ~pop) begin
        level_q <= level_q + 1'b1;
      end else if (pop & ~push) begin
        level_q <= level_q - 1'b1;
      end
    end
  end

  assign head = storage[read_pointer_q];
  assign empty = (level_q == 0);
  assign full = (level_q == DEPTH[POINTER_BITS:0]);

endmodule
