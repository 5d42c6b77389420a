// Context queue

module beq_seq_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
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

  // Store on push
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer_q] <= push_data;
    end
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
