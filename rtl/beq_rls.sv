// RLS refinement of the centre taps
module beq_rls #(
  parameter int TAPS = beq_pkg::TAPS
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       burst_start,
  input  logic [15:0]                lambda,
  input  logic                       warm_load,
  input  logic [TAPS*4*2*18-1:0]     warm_acc,
  input  logic                       go,
  input  logic                       go_warm,
  input  logic [16:0]                seed_gain,
  input  logic signed [17:0]         seed_cross_re,
  input  logic signed [17:0]         seed_cross_im,
  input  logic [2:0]                 shift,
  output logic                       train_read,
  output logic [4:0]                 train_offset,
  input  logic [63:0]                train_data,
  output logic [TAPS*4*2*18-1:0]     working_set,
  output logic                       loaded,
  output logic                       done,
  output logic                       busy
);

  localparam int CENTER = (TAPS - 1) / 2;
  localparam int TAP_COUNT = 4 * TAPS;
  localparam int TAP_BITS = $clog2(TAP_COUNT);
  localparam int ACC_BITS = 36;
  localparam int SYMBOLS = 16;
  localparam int LOAD_CYCLES = 8;

  // Schedule of one training symbol, in decode steps. Every operation reaches the MAC or scaler input
  // register 5 steps after its decode. A MAC operation can use a MAC result 7 steps after the last operation
  // of its group and a scaler result 5 steps after the scaler operation. A scaler operation can use a MAC
  // result 7 steps after, and a reciprocal 26 steps after the last gamma operation of its block. A block's
  // entries are read again at least 11 steps after its last matrix operation, so that the write has landed.
  localparam int SYMBOL_CYCLES = 67;
  localparam int PI_FIRST = 0;
  localparam int GAMMA_FIRST_0 = 18;
  localparam int GAMMA_FIRST_1 = 22;
  localparam int ERROR_FIRST = 25;
  localparam int CROSS_FIRST = 42;
  localparam int CROSS_EARLY = 9;
  localparam int CROSS_LATE = 63;
  localparam int MATRIX_FIRST = 51;
  localparam int SCALE_LAMBDA_STEP = 0;
  localparam int SCALE_INVERSE_STEP = 1;
  localparam int SCALE_ERROR_STEP_0 = 37;
  localparam int SCALE_ERROR_STEP_1 = 43;
  localparam int SCALE_GAIN_FIRST_0 = 46;
  localparam int SCALE_GAIN_FIRST_1 = 50;

  // The last cross operation of a symbol selects its sample at step 2 of the next one, so the words move
  // at step 1 and the scaled copies follow one clock later.
  localparam int WORD_SHIFT_STEP = 1;

  // Final pass: 12 groups of 3, the last working-set write lands at step 50
  localparam int FINAL_FIRST = 3;
  localparam int FINAL_LAST = 50;

  localparam logic [2:0] KIND_PI = 3'd1;
  localparam logic [2:0] KIND_GAMMA = 3'd2;
  localparam logic [2:0] KIND_ERROR = 3'd3;
  localparam logic [2:0] KIND_CROSS = 3'd4;
  localparam logic [2:0] KIND_MATRIX = 3'd5;
  localparam logic [2:0] KIND_FINAL = 3'd6;

  localparam logic [1:0] SCALE_GAIN = 2'd0;
  localparam logic [1:0] SCALE_LAMBDA = 2'd1;
  localparam logic [1:0] SCALE_INVERSE = 2'd2;
  localparam logic [1:0] SCALE_ERROR = 2'd3;

  // Desired symbols, one bit per symbol: 1 = component is -128
  localparam logic [15:0] TRAIN_X_RE = 16'hA5A0;
  localparam logic [15:0] TRAIN_X_IM = 16'h47DD;
  localparam logic [15:0] TRAIN_Y_RE = 16'h17CC;
  localparam logic [15:0] TRAIN_Y_IM = 16'h55A0;

  localparam logic signed [22:0] P_INITIAL = 23'sh3FFFFF;
  localparam logic [23:0] GAMMA_LIMIT = 24'hFFFFFF;

  typedef enum logic [1:0] {IDLE, LOAD, SYMBOL, FINAL} state_t;

  typedef struct packed {
    logic                valid;
    logic [2:0]          kind;
    logic                block;
    logic                output_pol;
    logic [2:0]          entry;
    logic                lower;
    logic                first;
    logic                last;
    logic [2:0]          pair;
    logic [2:0]          column_pair;
    logic [3:0]          vector;
    logic [TAP_BITS-1:0] tap;
    logic [2:0]          sample;
    logic                desired_re;
    logic                desired_im;
    logic [3:0]          shift;
  } op_t;

  // The schedule tables hold the fields that depend on the step alone, which are the leading ones
  localparam int OP_BITS = $bits(op_t);
  localparam int EXTRA_BITS = 9;
  localparam int SCHEDULE_BITS = OP_BITS - EXTRA_BITS;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic       block;
    logic [2:0] pair;
  } scale_op_t;

  localparam int SCALE_OP_BITS = $bits(scale_op_t);

  // One-hot MAC operand selects, a bit for each source. Each group has bits of its own, even where one
  // kind sets a bit in every group, so that no select flop fans out to more than one group of operands.
  typedef struct packed {
    logic matrix;
    logic pi;
    logic working;
    logic weighted;
    logic gain;
  } a_select_t;

  typedef struct packed {
    logic scaled_re;
    logic scaled_im;
    logic conjugate;
    logic negated;
    logic pi;
    logic cross_vector;
  } b_select_t;

  typedef struct packed {
    logic desired;
    logic cross_vector;
    logic matrix;
    logic gamma;
  } addend_select_t;

  typedef struct packed {
    a_select_t      a;
    b_select_t      b;
    addend_select_t addend;
  } select_t;

  state_t     state;
  logic [6:0] step;
  logic [3:0] symbol;

  logic [15:0] lambda_clamped;
  logic [15:0] inverse_lambda;
  logic        inverse_pending;
  logic [15:0] lambda_power;
  logic [15:0] inverse_power;
  logic [2:0]  burst_shift;
  logic        burst_start_seen;
  logic        active;

  logic [63:0] word_previous;
  logic [63:0] word_current;
  logic [63:0] word_next;

  logic signed [7:0]  sample_re [6];
  logic signed [7:0]  sample_im [6];
  logic signed [15:0] scaled_re [6];
  logic signed [15:0] scaled_im [6];
  logic signed [15:0] conjugate_im [6];
  logic signed [15:0] negated_re [6];
  logic signed [15:0] negated_im [6];

  logic signed [17:0] working_re [TAP_COUNT];
  logic signed [17:0] working_im [TAP_COUNT];

  logic signed [15:0] pi_re [6];
  logic signed [15:0] pi_im [6];
  logic signed [15:0] gain_re [6];
  logic signed [15:0] gain_im [6];
  logic signed [15:0] error_re [2];
  logic signed [15:0] error_im [2];
  logic signed [15:0] weighted_re [2];
  logic signed [15:0] weighted_im [2];
  logic signed [21:0] cross_re [12];
  logic signed [21:0] cross_im [12];
  logic [23:0]        gamma [2];
  logic [1:0]         reciprocal_start;
  logic [15:0]        reciprocal [2];
  logic [1:0]         reciprocal_done;

  logic [45:0] matrix_read [2];
  logic [1:0]  matrix_read_enable;
  logic [4:0]  matrix_read_addr [2];
  logic [1:0]  matrix_write_enable;
  logic [4:0]  matrix_write_addr [2];
  logic [45:0] matrix_write_data [2];

  op_t decoded;
  op_t op_read;
  op_t op_fetch;
  op_t op_round;
  op_t op_issue;

  select_t select_next;
  select_t select_issue;

  scale_op_t scale_decoded;
  scale_op_t scale_read;
  scale_op_t scale_fetch;
  scale_op_t scale_round;
  scale_op_t scale_issue;

  // Operands on their way to the MAC
  logic signed [22:0] matrix_data_re;
  logic signed [22:0] matrix_data_im;
  logic signed [15:0] matrix_operand_re;
  logic signed [15:0] matrix_operand_im;
  logic signed [22:0] matrix_raw_re;
  logic signed [22:0] matrix_raw_im;
  logic signed [21:0] cross_fetched_re;
  logic signed [21:0] cross_fetched_im;
  logic signed [15:0] cross_operand_re;
  logic signed [15:0] cross_operand_im;
  logic signed [21:0] cross_addend_re;
  logic signed [21:0] cross_addend_im;
  logic signed [15:0] pi_fetched_re;
  logic signed [15:0] pi_fetched_im;
  logic signed [15:0] pi_operand_re;
  logic signed [15:0] pi_operand_im;

  logic signed [15:0]  mac_a_re;
  logic signed [15:0]  mac_a_im;
  logic signed [15:0]  mac_b_re;
  logic signed [15:0]  mac_b_im;
  logic signed [22:0]  mac_addend_re;
  logic signed [22:0]  mac_addend_im;
  logic [1:0]          mac_addend_shift;
  logic signed [ACC_BITS-1:0] mac_bias_re;
  logic signed [ACC_BITS-1:0] mac_bias_im;
  logic                       mac_valid;
  logic signed [ACC_BITS-1:0] mac_re;
  logic signed [ACC_BITS-1:0] mac_im;
  op_t                        mac_op;

  // Result storing
  logic signed [ACC_BITS-1:0] rounded_re;
  logic signed [ACC_BITS-1:0] rounded_im;
  logic                       final_valid;
  logic [TAP_BITS-1:0]        final_tap;
  logic signed [19:0]         final_delta_re;
  logic signed [19:0]         final_delta_im;
  logic signed [17:0]         final_held_re;
  logic signed [17:0]         final_held_im;
  logic                       refined_valid;
  logic [TAP_BITS-1:0]        refined_tap;
  logic signed [17:0]         refined_re;
  logic signed [17:0]         refined_im;

  logic signed [16:0] scale_x_re;
  logic signed [16:0] scale_x_im;
  logic [15:0]        scale_factor;
  logic [1:0]         scale_mode;
  logic               scale_valid;
  logic signed [16:0] scale_re;
  logic signed [16:0] scale_im;
  scale_op_t          scale_result_op;

  // Keep a value to a symmetric 16-bit operand
  function automatic logic signed [15:0] clamp_operand(input logic signed [ACC_BITS-1:0] value);
    if (value > ACC_BITS'(32767)) begin
      return 16'sd32767;
    end
    if (value < -ACC_BITS'(32767)) begin
      return -16'sd32767;
    end
    return 16'(value);
  endfunction

  function automatic logic signed [ACC_BITS-1:0] saturate(input logic signed [ACC_BITS-1:0] value, input int bits);
    logic signed [ACC_BITS-1:0] high;
    high = (ACC_BITS'(1) <<< (bits - 1)) - ACC_BITS'(1);
    if (value > high) begin
      return high;
    end
    if (value < -high - ACC_BITS'(1)) begin
      return -high - ACC_BITS'(1);
    end
    return value;
  endfunction

  // Round a stored 23-bit P part to an operand, negated when conjugate is set
  function automatic logic signed [15:0] matrix_operand(input logic signed [22:0] value, input logic conjugate);
    logic signed [23:0] flipped;
    logic signed [23:0] rounded;
    flipped = conjugate ? ~24'(value) : 24'(value);
    rounded = (flipped + 24'sd64) >>> 7;
    if (rounded > 24'sd32767) begin
      return 16'sd32767;
    end
    if (rounded < -24'sd32767) begin
      return -16'sd32767;
    end
    return 16'(rounded);
  endfunction

  function automatic logic [2:0] entry_of(input int row, input int column);
    int low;
    int high;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    if (low == high) begin
      return 3'(low);
    end
    if (low == 0) begin
      return (high == 1) ? 3'd3 : 3'd4;
    end
    return 3'd5;
  endfunction

  // Operation decoded at one step of a symbol
  function automatic op_t symbol_entry(input int step_index);
    op_t op;
    int  index;
    int  block;
    int  row;
    int  column;
    int  output_pol;
    op = '0;
    block = 0;
    row = 0;
    column = 0;
    output_pol = 0;
    if (step_index >= PI_FIRST && step_index < PI_FIRST + 18) begin
      index = step_index - PI_FIRST;
      op.valid = 1'b1;
      op.kind = KIND_PI;
      block = index / 9;
      row = (index % 9) / 3;
      column = index % 3;
      op.first = (column == 0);
      op.last = (column == 2);
    end else if ((step_index >= GAMMA_FIRST_0 && step_index < GAMMA_FIRST_0 + 3)
                 || (step_index >= GAMMA_FIRST_1 && step_index < GAMMA_FIRST_1 + 3)) begin
      block = (step_index >= GAMMA_FIRST_1) ? 1 : 0;
      row = step_index - ((block == 1) ? GAMMA_FIRST_1 : GAMMA_FIRST_0);
      op.valid = 1'b1;
      op.kind = KIND_GAMMA;
      op.first = (row == 0);
      op.last = (row == 2);
    end else if (step_index >= ERROR_FIRST && step_index < ERROR_FIRST + 12) begin
      index = step_index - ERROR_FIRST;
      op.valid = 1'b1;
      op.kind = KIND_ERROR;
      output_pol = index / 6;
      block = (index % 6) / 3;
      row = index % 3;
      op.first = (index % 6 == 0);
      op.last = (index % 6 == 5);
    end else if ((step_index >= CROSS_FIRST && step_index < CROSS_FIRST + CROSS_EARLY)
                 || (step_index >= CROSS_LATE && step_index < CROSS_LATE + 12 - CROSS_EARLY)) begin
      index = (step_index >= CROSS_LATE) ? step_index - CROSS_LATE + CROSS_EARLY : step_index - CROSS_FIRST;
      op.valid = 1'b1;
      op.kind = KIND_CROSS;
      output_pol = index / 6;
      block = (index % 6) / 3;
      row = index % 3;
      op.first = 1'b1;
      op.last = 1'b1;
    end else if (step_index >= MATRIX_FIRST && step_index < MATRIX_FIRST + 12) begin
      // Entries row by row, so that each gain is needed as late as possible
      index = step_index - MATRIX_FIRST;
      op.valid = 1'b1;
      op.kind = KIND_MATRIX;
      block = index / 6;
      case (index % 6)
        0: begin
          row = 0;
          column = 0;
        end
        1: begin
          row = 0;
          column = 1;
        end
        2: begin
          row = 0;
          column = 2;
        end
        3: begin
          row = 1;
          column = 1;
        end
        4: begin
          row = 1;
          column = 2;
        end
        default: begin
          row = 2;
          column = 2;
        end
      endcase
      op.first = 1'b1;
      op.last = 1'b1;
    end
    op.block = 1'(block);
    op.output_pol = 1'(output_pol);
    op.entry = entry_of(row, column);
    op.lower = (row > column);
    op.pair = 3'(3 * block + row);
    op.column_pair = 3'(3 * block + column);
    op.vector = 4'(6 * output_pol + 3 * block + row);
    op.tap = TAP_BITS'((2 * output_pol + block) * TAPS + CENTER - 1 + row);
    return op;
  endfunction

  // Operation decoded at one step of the final pass
  function automatic op_t final_entry(input int step_index);
    op_t op;
    int  index;
    int  block;
    int  row;
    int  column;
    int  output_pol;
    op = '0;
    if (step_index >= FINAL_FIRST && step_index < FINAL_FIRST + 36) begin
      index = step_index - FINAL_FIRST;
      block = index / 18;
      output_pol = (index % 18) / 9;
      row = (index % 9) / 3;
      column = index % 3;
      op.valid = 1'b1;
      op.kind = KIND_FINAL;
      op.block = 1'(block);
      op.output_pol = 1'(output_pol);
      op.entry = entry_of(row, column);
      op.lower = (row > column);
      op.first = (column == 0);
      op.last = (column == 2);
      op.pair = 3'(3 * block + row);
      op.column_pair = 3'(3 * block + column);
      op.vector = 4'(6 * output_pol + 3 * block + column);
      op.tap = TAP_BITS'((2 * output_pol + block) * TAPS + CENTER - 1 + row);
    end
    return op;
  endfunction

  function automatic logic [SYMBOL_CYCLES-1:0][SCHEDULE_BITS-1:0] symbol_table();
    logic [SYMBOL_CYCLES-1:0][SCHEDULE_BITS-1:0] table_bits;
    for (int index = 0; index < SYMBOL_CYCLES; index++) begin
      table_bits[index] = SCHEDULE_BITS'(symbol_entry(index) >> EXTRA_BITS);
    end
    return table_bits;
  endfunction

  function automatic logic [FINAL_LAST:0][SCHEDULE_BITS-1:0] final_table();
    logic [FINAL_LAST:0][SCHEDULE_BITS-1:0] table_bits;
    for (int index = 0; index <= FINAL_LAST; index++) begin
      table_bits[index] = SCHEDULE_BITS'(final_entry(index) >> EXTRA_BITS);
    end
    return table_bits;
  endfunction

  localparam logic [SYMBOL_CYCLES*SCHEDULE_BITS-1:0] SYMBOL_TABLE = symbol_table();
  localparam logic [(FINAL_LAST+1)*SCHEDULE_BITS-1:0] FINAL_TABLE = final_table();

  // Scaler operation decoded at one step of a symbol
  function automatic scale_op_t scale_entry(input logic [6:0] step_index);
    scale_op_t op;
    op = '0;
    op.valid = 1'b1;
    case (step_index)
      7'(SCALE_LAMBDA_STEP): op.kind = SCALE_LAMBDA;
      7'(SCALE_INVERSE_STEP): op.kind = SCALE_INVERSE;
      7'(SCALE_ERROR_STEP_0): op.kind = SCALE_ERROR;
      7'(SCALE_ERROR_STEP_1): begin
        op.kind = SCALE_ERROR;
        op.block = 1'b1;
      end
      7'(SCALE_GAIN_FIRST_0): op.pair = 3'd0;
      7'(SCALE_GAIN_FIRST_0 + 1): op.pair = 3'd1;
      7'(SCALE_GAIN_FIRST_0 + 2): op.pair = 3'd2;
      7'(SCALE_GAIN_FIRST_1): begin
        op.block = 1'b1;
        op.pair = 3'd3;
      end
      7'(SCALE_GAIN_FIRST_1 + 1): begin
        op.block = 1'b1;
        op.pair = 3'd4;
      end
      7'(SCALE_GAIN_FIRST_1 + 2): begin
        op.block = 1'b1;
        op.pair = 3'd5;
      end
      default: op.valid = 1'b0;
    endcase
    return op;
  endfunction

  assign active = (state != IDLE) && !burst_start && !rst;

  // Decode the schedule one step ahead of the matrix read
  always_comb begin
    decoded = '0;
    if (state == SYMBOL) begin
      decoded = op_t'({SYMBOL_TABLE[SCHEDULE_BITS*step +: SCHEDULE_BITS], EXTRA_BITS'(0)});
    end else if (state == FINAL) begin
      decoded = op_t'({FINAL_TABLE[SCHEDULE_BITS*step +: SCHEDULE_BITS], EXTRA_BITS'(0)});
    end
    decoded.sample = (decoded.kind == KIND_PI) ? decoded.column_pair : decoded.pair;
    decoded.desired_re = decoded.output_pol ? TRAIN_Y_RE[symbol] : TRAIN_X_RE[symbol];
    decoded.desired_im = decoded.output_pol ? TRAIN_Y_IM[symbol] : TRAIN_X_IM[symbol];
    case (decoded.kind)
      KIND_PI: decoded.shift = 4'd10;
      KIND_GAMMA: decoded.shift = 4'd4;
      KIND_ERROR: decoded.shift = 4'd9;
      KIND_CROSS: decoded.shift = 4'd6;
      KIND_MATRIX: decoded.shift = 4'd3;
      default: decoded.shift = 4'd9 - 4'(burst_shift);
    endcase
    scale_decoded = (state == SYMBOL) ? scale_entry(step) : '0;
  end

  // Decode the operand selects a stage ahead of the issue
  always_comb begin
    select_next = '0;
    case (op_round.kind)
      KIND_PI: begin
        select_next.a.matrix = 1'b1;
        select_next.b.scaled_re = 1'b1;
        select_next.b.conjugate = 1'b1;
      end
      KIND_GAMMA: begin
        select_next.a.pi = 1'b1;
        select_next.b.scaled_re = 1'b1;
        select_next.b.scaled_im = 1'b1;
        select_next.addend.gamma = 1'b1;
      end
      KIND_ERROR: begin
        select_next.a.working = 1'b1;
        select_next.b.negated = 1'b1;
        select_next.addend.desired = 1'b1;
      end
      KIND_CROSS: begin
        select_next.a.weighted = 1'b1;
        select_next.b.scaled_re = 1'b1;
        select_next.b.conjugate = 1'b1;
        select_next.addend.cross_vector = 1'b1;
      end
      KIND_MATRIX: begin
        select_next.a.gain = 1'b1;
        select_next.b.pi = 1'b1;
        select_next.addend.matrix = 1'b1;
      end
      KIND_FINAL: begin
        select_next.a.matrix = 1'b1;
        select_next.b.cross_vector = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Carry each operation to the MAC and scaler inputs
  always_ff @(posedge clk) begin
    if (rst || burst_start) begin
      op_read <= '0;
      op_fetch <= '0;
      op_round <= '0;
      op_issue <= '0;
      select_issue <= '0;
      scale_read <= '0;
      scale_fetch <= '0;
      scale_round <= '0;
      scale_issue <= '0;
    end else begin
      op_read <= decoded;
      op_fetch <= op_read;
      op_round <= op_fetch;
      op_issue <= op_round;
      select_issue <= select_next;
      scale_read <= scale_decoded;
      scale_fetch <= scale_read;
      scale_round <= scale_fetch;
      scale_issue <= scale_round;
    end
  end

  // Pick the refined samples: tap k multiplies half-symbol sample 2n+1-k
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < 3; i++) begin
        int offset;
        logic [63:0] word;
        logic [15:0] part;
        offset = 1 - (CENTER - 1 + i);
        word = (offset >= 0) ? word_current : word_previous;
        part = word[32*q + 16*(offset & 1) +: 16];
        sample_re[3*q + i] = part[7:0];
        sample_im[3*q + i] = part[15:8];
      end
    end
  end

  // Scale the samples, and negate the raw ones for the error
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      scaled_re[index] <= 16'(sample_re[index]) <<< burst_shift;
      scaled_im[index] <= 16'(sample_im[index]) <<< burst_shift;
      conjugate_im[index] <= -(16'(sample_im[index]) <<< burst_shift);
      negated_re[index] <= -16'(sample_re[index]);
      negated_im[index] <= -16'(sample_im[index]);
    end
  end

  // Read the matrix entries
  always_comb begin
    for (int block = 0; block < 2; block++) begin
      matrix_read_enable[block] = op_read.valid && (op_read.kind == KIND_PI || op_read.kind == KIND_MATRIX
                                  || op_read.kind == KIND_FINAL) && (int'(op_read.block) == block);
      matrix_read_addr[block] = {2'b00, op_read.entry};
    end
  end

  for (genvar block = 0; block < 2; block++) begin : matrices
    beq_regfile_rls matrix (
      .clk          (clk),
      .read_enable  (matrix_read_enable[block]),
      .read_addr    (matrix_read_addr[block]),
      .read_data    (matrix_read[block]),
      .write_enable (matrix_write_enable[block]),
      .write_addr   (matrix_write_addr[block]),
      .write_data   (matrix_write_data[block])
    );
  end

  // Fetch the stored operands
  always_ff @(posedge clk) begin
    matrix_data_re <= op_fetch.block ? matrix_read[1][22:0] : matrix_read[0][22:0];
    matrix_data_im <= op_fetch.block ? matrix_read[1][45:23] : matrix_read[0][45:23];
    cross_fetched_re <= cross_re[op_fetch.vector];
    cross_fetched_im <= cross_im[op_fetch.vector];
    pi_fetched_re <= pi_re[op_fetch.column_pair];
    pi_fetched_im <= pi_im[op_fetch.column_pair];
  end

  // Round the fetched operands
  always_ff @(posedge clk) begin
    matrix_operand_re <= matrix_operand(matrix_data_re, 1'b0);
    matrix_operand_im <= matrix_operand(matrix_data_im, op_round.lower);
    matrix_raw_re <= matrix_data_re;
    matrix_raw_im <= matrix_data_im;
    cross_operand_re <= clamp_operand((ACC_BITS'(cross_fetched_re) + ACC_BITS'(8)) >>> 4);
    cross_operand_im <= clamp_operand((ACC_BITS'(cross_fetched_im) + ACC_BITS'(8)) >>> 4);
    cross_addend_re <= cross_fetched_re;
    cross_addend_im <= cross_fetched_im;
    pi_operand_re <= -pi_fetched_re;
    pi_operand_im <= pi_fetched_im;
  end

  // Select the MAC operands. The error and matrix updates subtract their products, so their b operands are
  // negated, which is exact because every b operand is within 16 bits after negation.
  always_comb begin
    mac_a_re = ({16{select_issue.a.matrix}} & matrix_operand_re)
               | ({16{select_issue.a.pi}} & pi_re[op_issue.pair])
               | ({16{select_issue.a.working}} & 16'(working_re[op_issue.tap] >>> 2))
               | ({16{select_issue.a.weighted}} & weighted_re[op_issue.output_pol])
               | ({16{select_issue.a.gain}} & gain_re[op_issue.pair]);
    mac_a_im = ({16{select_issue.a.matrix}} & matrix_operand_im)
               | ({16{select_issue.a.pi}} & pi_im[op_issue.pair])
               | ({16{select_issue.a.working}} & 16'(working_im[op_issue.tap] >>> 2))
               | ({16{select_issue.a.weighted}} & weighted_im[op_issue.output_pol])
               | ({16{select_issue.a.gain}} & gain_im[op_issue.pair]);

    mac_b_re = ({16{select_issue.b.scaled_re}} & scaled_re[op_issue.sample])
               | ({16{select_issue.b.negated}} & negated_re[op_issue.sample])
               | ({16{select_issue.b.pi}} & pi_operand_re)
               | ({16{select_issue.b.cross_vector}} & cross_operand_re);
    mac_b_im = ({16{select_issue.b.scaled_im}} & scaled_im[op_issue.sample])
               | ({16{select_issue.b.conjugate}} & conjugate_im[op_issue.sample])
               | ({16{select_issue.b.negated}} & negated_im[op_issue.sample])
               | ({16{select_issue.b.pi}} & pi_operand_im)
               | ({16{select_issue.b.cross_vector}} & cross_operand_im);

    mac_addend_re = ({23{select_issue.addend.desired}} & (op_issue.desired_re ? -23'sd128 : 23'sd128))
                    | ({23{select_issue.addend.cross_vector}} & 23'(cross_addend_re))
                    | ({23{select_issue.addend.matrix}} & matrix_raw_re);
    mac_addend_im = ({23{select_issue.addend.desired}} & (op_issue.desired_im ? -23'sd128 : 23'sd128))
                    | ({23{select_issue.addend.cross_vector}} & 23'(cross_addend_im))
                    | ({23{select_issue.addend.matrix}} & matrix_raw_im);
    mac_addend_shift = {select_issue.addend.desired | select_issue.addend.cross_vector,
                        select_issue.addend.desired | select_issue.addend.matrix};

    // 2 lp + round_4(x) = (x + 8 + 32 lp) >>> 4
    mac_bias_im = ACC_BITS'(1) <<< (op_issue.shift - 4'd1);
    mac_bias_re = select_issue.addend.gamma ? ((ACC_BITS'(lambda_power) <<< 5) | ACC_BITS'(8)) : mac_bias_im;
  end

  beq_rls_mac #(
    .TAG_BITS (OP_BITS),
    .ACC_BITS (ACC_BITS)
  ) mac (
    .clk           (clk),
    .rst           (rst),
    .issue         (op_issue.valid),
    .first         (op_issue.first),
    .last          (op_issue.last),
    .a_re          (mac_a_re),
    .a_im          (mac_a_im),
    .b_re          (mac_b_re),
    .b_im          (mac_b_im),
    .addend_re     (mac_addend_re),
    .addend_im     (mac_addend_im),
    .addend_shift  (mac_addend_shift),
    .bias_re       (mac_bias_re),
    .bias_im       (mac_bias_im),
    .tag           (op_issue),
    .result_valid  (mac_valid),
    .result_re     (mac_re),
    .result_im     (mac_im),
    .result_tag    (mac_op)
  );

  // Shift out the fraction; the MAC added the rounding bias
  assign rounded_re = mac_re >>> mac_op.shift;
  assign rounded_im = mac_im >>> mac_op.shift;

  // Store the results
  always_ff @(posedge clk) begin
    reciprocal_start <= '0;
    matrix_write_enable <= '0;
    final_valid <= 1'b0;

    // Start each burst from P = P0 and zero cross vectors
    if (state == LOAD) begin
      for (int index = 0; index < 12; index++) begin
        cross_re[index] <= '0;
        cross_im[index] <= '0;
      end
    end

    if (state == LOAD && step < 7'd6) begin
      for (int unit = 0; unit < 2; unit++) begin
        matrix_write_enable[unit] <= 1'b1;
        matrix_write_addr[unit] <= 5'(step);
        matrix_write_data[unit] <= (step < 7'd3) ? {23'd0, P_INITIAL} : '0;
      end
    end

    // Drop results still in the pipeline when a burst is abandoned
    if (mac_valid && active) begin
      case (mac_op.kind)
        KIND_PI: begin
          pi_re[mac_op.pair] <= clamp_operand(rounded_re);
          pi_im[mac_op.pair] <= clamp_operand(rounded_im);
        end
        KIND_GAMMA: begin
          if (rounded_re < ACC_BITS'(1)) begin
            gamma[mac_op.block] <= 24'd1;
          end else if (rounded_re > ACC_BITS'(GAMMA_LIMIT)) begin
            gamma[mac_op.block] <= GAMMA_LIMIT;
          end else begin
            gamma[mac_op.block] <= 24'(rounded_re);
          end
          reciprocal_start[mac_op.block] <= 1'b1;
        end
        KIND_ERROR: begin
          error_re[mac_op.output_pol] <= clamp_operand(rounded_re);
          error_im[mac_op.output_pol] <= clamp_operand(rounded_im);
        end
        KIND_CROSS: begin
          cross_re[mac_op.vector] <= 22'(saturate(rounded_re, 22));
          cross_im[mac_op.vector] <= 22'(saturate(rounded_im, 22));
        end
        KIND_MATRIX: begin
          matrix_write_enable[mac_op.block] <= 1'b1;
          matrix_write_addr[mac_op.block] <= {2'b00, mac_op.entry};
          if (mac_op.entry < 3'd3) begin
            matrix_write_data[mac_op.block] <= {23'd0, 23'(saturate(rounded_re, 23))};
          end else begin
            matrix_write_data[mac_op.block] <= {23'(saturate(rounded_im, 23)), 23'(saturate(rounded_re, 23))};
          end
        end
        KIND_FINAL: begin
          final_valid <= 1'b1;
        end
        default: begin
        end
      endcase
    end

    // Limit the final correction; any value past 20 bits saturates the tap either way
    final_tap <= mac_op.tap;
    final_delta_re <= 20'(saturate(rounded_re, 20));
    final_delta_im <= 20'(saturate(rounded_im, 20));
    final_held_re <= working_re[mac_op.tap];
    final_held_im <= working_im[mac_op.tap];
  end

  // Add the final correction to the held tap
  always_ff @(posedge clk) begin
    refined_valid <= final_valid && active;
    refined_tap <= final_tap;
    refined_re <= 18'(saturate(ACC_BITS'(final_held_re) + ACC_BITS'(final_delta_re), 18));
    refined_im <= 18'(saturate(ACC_BITS'(final_held_im) + ACC_BITS'(final_delta_im), 18));
  end

  // Load and refine the working set
  always_ff @(posedge clk) begin
    if (refined_valid && active) begin
      working_re[refined_tap] <= refined_re;
      working_im[refined_tap] <= refined_im;
    end

    if (warm_load) begin
      for (int index = 0; index < TAP_COUNT; index++) begin
        working_re[index] <= warm_acc[36*index +: 18];
        working_im[index] <= warm_acc[36*index + 18 +: 18];
      end
    end else if (state == IDLE && go && !go_warm && !rst && !burst_start) begin
      for (int index = 0; index < TAP_COUNT; index++) begin
        working_re[index] <= '0;
        working_im[index] <= '0;
      end
      working_re[0 * TAPS + CENTER] <= 18'(seed_gain);
      working_re[1 * TAPS + CENTER] <= seed_cross_re;
      working_im[1 * TAPS + CENTER] <= -seed_cross_im;
      working_re[2 * TAPS + CENTER] <= -seed_cross_re;
      working_im[2 * TAPS + CENTER] <= -seed_cross_im;
      working_re[3 * TAPS + CENTER] <= 18'(seed_gain);
    end
  end

  // Select the scaler operands
  always_comb begin
    scale_x_re = '0;
    scale_x_im = '0;
    scale_factor = '0;
    scale_mode = 2'd0;
    case (scale_issue.kind)
      SCALE_LAMBDA: begin
        scale_x_re = 17'(lambda_power);
        scale_factor = lambda_clamped;
        scale_mode = 2'd1;
      end
      SCALE_INVERSE: begin
        scale_x_re = 17'(inverse_power);
        scale_factor = inverse_lambda;
        scale_mode = 2'd2;
      end
      SCALE_ERROR: begin
        scale_x_re = 17'(error_re[scale_issue.block]);
        scale_x_im = 17'(error_im[scale_issue.block]);
        scale_factor = inverse_power;
      end
      default: begin
        scale_x_re = 17'(pi_re[scale_issue.pair]);
        scale_x_im = 17'(pi_im[scale_issue.pair]);
        scale_factor = reciprocal[scale_issue.block];
      end
    endcase
  end

  beq_rls_scaler #(
    .TAG_BITS (SCALE_OP_BITS)
  ) scaler (
    .clk          (clk),
    .rst          (rst),
    .issue        (scale_issue.valid),
    .mode         (scale_mode),
    .x_re         (scale_x_re),
    .x_im         (scale_x_im),
    .factor       (scale_factor),
    .tag          (scale_issue),
    .result_valid (scale_valid),
    .result_re    (scale_re),
    .result_im    (scale_im),
    .result_tag   (scale_result_op)
  );

  // Store the scaler results
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      lambda_power <= 16'h8000;
      inverse_power <= 16'h4000;
    end else if (scale_valid && active) begin
      case (scale_result_op.kind)
        SCALE_LAMBDA: lambda_power <= 16'(scale_re);
        SCALE_INVERSE: inverse_power <= 16'(scale_re);
        SCALE_ERROR: begin
          weighted_re[scale_result_op.block] <= 16'(scale_re);
          weighted_im[scale_result_op.block] <= 16'(scale_im);
        end
        default: begin
          gain_re[scale_result_op.pair] <= 16'(scale_re);
          gain_im[scale_result_op.pair] <= 16'(scale_im);
        end
      endcase
    end
  end

  // Reciprocal units, one per block; unit 0 also forms 1/lambda
  for (genvar block = 0; block < 2; block++) begin : reciprocals
    logic        unit_start;
    logic [23:0] unit_denominator;

    // The burst's 1/lambda runs long before the first gamma of the burst
    if (block == 0) begin : shared
      assign unit_start = reciprocal_start[0] | burst_start_seen;
      assign unit_denominator = burst_start_seen ? {7'd0, lambda_clamped, 1'b0} : gamma[0];
    end else begin : plain
      assign unit_start = reciprocal_start[1];
      assign unit_denominator = gamma[1];
    end

    beq_acq_divider #(
      .DEN_BITS (24),
      .QUO_BITS (17),
      .OUT_BITS (16)
    ) divider (
      .clk            (clk),
      .rst            (rst),
      .start          (unit_start),
      .numerator_zero (1'b0),
      .high           (24'd16384),
      .low            (17'd0),
      .denominator    (unit_denominator),
      .quotient       (reciprocal[block]),
      .done           (reciprocal_done[block])
    );
  end

  // Burst set-up and the inverse of lambda
  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_pending <= 1'b0;
      burst_start_seen <= 1'b0;
    end else if (burst_start) begin
      lambda_clamped <= (lambda < 16'h7800) ? 16'h7800 : (lambda > 16'h8000) ? 16'h8000 : lambda;
      inverse_pending <= 1'b1;
      burst_start_seen <= 1'b1;
    end else if (burst_start_seen) begin
      burst_start_seen <= 1'b0;
    end else if (inverse_pending && reciprocal_done[0]) begin
      inverse_lambda <= reciprocal[0];
      inverse_pending <= 1'b0;
    end
  end

  // Sequence the phases
  always_ff @(posedge clk) begin
    loaded <= 1'b0;
    done <= 1'b0;
    if (rst || burst_start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (go) begin
            state <= LOAD;
            step <= '0;
            burst_shift <= shift;
            loaded <= 1'b1;
          end
        end
        LOAD: begin
          step <= step + 7'd1;
          if (step == 7'(LOAD_CYCLES - 1)) begin
            state <= SYMBOL;
            step <= '0;
            symbol <= '0;
          end
        end
        SYMBOL: begin
          step <= step + 7'd1;
          if (step == 7'(SYMBOL_CYCLES - 1)) begin
            step <= '0;
            symbol <= symbol + 4'd1;
            if (symbol == 4'(SYMBOLS - 1)) begin
              state <= FINAL;
            end
          end
        end
        FINAL: begin
          step <= step + 7'd1;
          if (step == 7'(FINAL_LAST)) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // Read the training words
  always_comb begin
    train_read = 1'b0;
    train_offset = '0;
    if (state == LOAD && step < 7'd2) begin
      train_read = 1'b1;
      train_offset = 5'(step);
    end else if (state == SYMBOL && step == 7'd0) begin
      train_read = 1'b1;
      train_offset = 5'(symbol) + 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD && step == 7'd1) begin
      word_previous <= train_data;
    end
    if (state == LOAD && step == 7'd2) begin
      word_current <= train_data;
    end
    if (state == SYMBOL && step == 7'd1) begin
      word_next <= train_data;
    end
    if (state == SYMBOL && step == 7'(WORD_SHIFT_STEP) && symbol != 4'd0) begin
      word_previous <= word_current;
      word_current <= word_next;
    end
  end

  // Present the working set
  always_comb begin
    for (int index = 0; index < TAP_COUNT; index++) begin
      working_set[36*index +: 18] = working_re[index];
      working_set[36*index + 18 +: 18] = working_im[index];
    end
  end

endmodule
