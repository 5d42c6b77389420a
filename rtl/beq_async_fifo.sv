// Asynchronous FIFO
module beq_async_fifo #(
  parameter int WIDTH = 33,
  parameter int ADDR_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] read_gray_synced;
  logic               full;
  logic               push;

  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] write_gray_synced;
  logic               empty;
  logic               pop;

  // Push on the write side
  assign full = write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]};
  assign write_ready = !full && !write_rst;
  assign push = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  // A reset moves a Gray pointer by more than one bit, so both sides must stay in reset
  // together until each synchronized pointer has settled at zero.
  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store the word
  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // Pass pointers between the clocks
  beq_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // Pop on the read side
  assign empty = read_gray == write_gray_synced;
  assign read_valid = !empty && !read_rst;
  assign pop = read_valid && read_ready;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  beq_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

endmodule
