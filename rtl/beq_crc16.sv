// CRC-16 chunk step

module beq_crc16 #(
  parameter int CHUNK_BITS = 64
) (
  input  logic [15:0]           state,
  input  logic [CHUNK_BITS-1:0] chunk,
  output logic [15:0]           next
);

  // Run the serial polynomial 0x1021 over the chunk, MSB first
  function automatic logic [15:0] serial_crc(logic [15:0] start, logic [CHUNK_BITS-1:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = start;
    for (int bit_index = CHUNK_BITS - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ data[bit_index];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // Derive the XOR masks of every output bit
  function automatic logic [16*16-1:0] state_masks();
    logic [16*16-1:0] masks;
    logic [15:0] response;
    masks = '0;
    for (int in_bit = 0; in_bit < 16; in_bit++) begin
      response = serial_crc(16'(1) << in_bit, '0);
      for (int out_bit = 0; out_bit < 16; out_bit++) begin
        masks[out_bit * 16 + in_bit] = response[out_bit];
      end
    end
    return masks;
  endfunction

  function automatic logic [16*CHUNK_BITS-1:0] chunk_masks();
    logic [16*CHUNK_BITS-1:0] masks;
    logic [15:0] response;
    logic [CHUNK_BITS-1:0] one_hot;
    masks = '0;
    for (int in_bit = 0; in_bit < CHUNK_BITS; in_bit++) begin
      one_hot = '0;
      one_hot[in_bit] = 1'b1;
      response = serial_crc(16'h0000, one_hot);
      for (int out_bit = 0; out_bit < 16; out_bit++) begin
        masks[out_bit * CHUNK_BITS + in_bit] = response[out_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [16*16-1:0] STATE_MASKS = state_masks();
  localparam logic [16*CHUNK_BITS-1:0] CHUNK_MASKS = chunk_masks();

  // Combine both parts as parity trees
  always_comb begin
    for (int out_bit = 0; out_bit < 16; out_bit++) begin
      next[out_bit] = ^(state & STATE_MASKS[out_bit*16 +: 16])
                    ^ ^(chunk & CHUNK_MASKS[out_bit*CHUNK_BITS +: CHUNK_BITS]);
    end
  end

endmodule
