// Trenchet-BEQ shared constants

package beq_pkg;

  // Filter size
  localparam int TAPS = 3;
  localparam int SUBFILTERS = 4;
  localparam int SAMPLE_BITS = 8;
  localparam int TAP_BITS = 10;
  localparam int SYMBOL_BITS = 10;
  localparam int ACC_BITS = 18;
  localparam int WORKING_SET_BITS = SUBFILTERS * TAPS * 2 * ACC_BITS;

  // Burst format in valid cycles
  localparam int PREAMBLE_SYMBOLS = 32;
  localparam int TRAINING_SYMBOLS = 16;
  localparam int PAYLOAD_START = PREAMBLE_SYMBOLS + TRAINING_SYMBOLS;
  localparam int MIN_PAYLOAD = 1488;

  // Delay line and latencies in valid cycles
  localparam int DELAY_SAMPLES = 1536;
  localparam int P_LATENCY = 4;
  localparam int DL = DELAY_SAMPLES + P_LATENCY;
  localparam int WB = 12;

  // Descriptor checks
  localparam int MIN_LEAD = 16;
  localparam logic [31:0] HORIZON = 32'h0010_0000;
  localparam int QUEUE_DEPTH = 4;

  // Tap store slot
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 512;
  localparam int SLOT_VALID_BIT = 432;
  localparam int SLOT_CHECKED_BITS = 448;
  localparam int SLOT_CRC_LSB = 448;

  // Packet opcodes
  localparam logic [3:0] OP_DESCRIPTOR = 4'h1;
  localparam logic [3:0] OP_REG_WRITE = 4'h2;
  localparam logic [3:0] OP_REG_READ = 4'h3;
  localparam logic [3:0] OP_SLOT_READ = 4'h4;
  localparam logic [3:0] OP_SLOT_WRITE = 4'h5;
  localparam logic [3:0] OP_ERROR = 4'hF;

  // Slot status codes
  localparam logic [21:0] SLOT_OK = 22'd0;
  localparam logic [21:0] SLOT_EMPTY = 22'd1;
  localparam logic [21:0] SLOT_CHECK_FAILED = 22'd2;

  // Packet error codes
  localparam logic [7:0] ERROR_OPCODE = 8'h01;
  localparam logic [7:0] ERROR_SHORT = 8'h02;
  localparam logic [7:0] ERROR_LONG = 8'h03;
  localparam logic [7:0] ERROR_RESET = 8'hFF;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STEP = 8'h01;
  localparam logic [7:0] REG_LAMBDA = 8'h02;
  localparam logic [7:0] REG_VALID_COUNT = 8'h03;
  localparam logic [7:0] REG_ACCEPTED = 8'h04;
  localparam logic [7:0] REG_REJECT_SHORT = 8'h05;
  localparam logic [7:0] REG_REJECT_LATE = 8'h06;
  localparam logic [7:0] REG_REJECT_HORIZON = 8'h07;
  localparam logic [7:0] REG_REJECT_OVERLAP = 8'h08;
  localparam logic [7:0] REG_WARM_FAILS = 8'h09;
  localparam logic [7:0] REG_RLS_OVERRUNS = 8'h0A;
  localparam logic [7:0] REG_PACKET_ERRORS = 8'h0B;
  localparam logic [7:0] REG_WINDOW_BASE = 8'h10;

  // Register reset values
  localparam logic [31:0] ID_VALUE = {24'h424551, 8'(TAPS)};
  localparam logic [3:0] STEP_RESET = 4'd6;
  localparam logic [15:0] LAMBDA_RESET = 16'h8000;

endpackage
