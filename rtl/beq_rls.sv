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
  localparam int SYMBOL_CYCLES = 66;
  localparam int LOAD_CYCLES = 8;
  localparam int FINAL_LAST = 41;
  localparam int SYMBOLS = 16;

  localparam logic [2:0] KIND_PI = 3'd1;
  localparam logic [2:0] KIND_GAMMA = 3'd2;
  localparam logic [2:0] KIND_ERROR = 3'd3;
  localparam logic [2:0] KIND_CROSS = 3'd4;
  localparam logic [2:0] KIND_MATRIX = 3'd5;
  localparam logic [2:0] KIND_FINAL = 3'd6;

  localparam logic [1:0] SCALE_NONE = 2'd0;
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
    logic       valid;
    logic [2:0] kind;
    logic       block;
    logic       output_pol;
    logic [1:0] row;
    logic [1:0] column;
    logic [2:0] entry;
    logic       first;
    logic       last;
  } op_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic       block;
    logic [1:0] row;
  } scale_op_t;

  state_t     state;
  logic [6:0] step;
  logic [3:0] symbol;

  logic [15:0] lambda_clamped;
  logic [15:0] inverse_lambda;
  logic        inverse_pending;
  logic [15:0] lambda_power;
  logic [15:0] inverse_power;
  logic [2:0]  burst_shift;

  logic [63:0] word_previous;
  logic [63:0] word_current;
  logic [63:0] word_next;

  logic signed [17:0] working_re [4*TAPS];
  logic signed [17:0] working_im [4*TAPS];

  logic signed [15:0] pi_re [2][3];
  logic signed [15:0] pi_im [2][3];
  logic signed [15:0] gain_re [2][3];
  logic signed [15:0] gain_im [2][3];
  logic signed [15:0] error_re [2];
  logic signed [15:0] error_im [2];
  logic signed [15:0] weighted_re [2];
  logic signed [15:0] weighted_im [2];
  logic signed [21:0] cross_re [2][2][3];
  logic signed [21:0] cross_im [2][2][3];
  logic [23:0]        gamma [2];
  logic [1:0]         reciprocal_start;
  logic [15:0]        reciprocal [2];
  logic [1:0]         reciprocal_done;

  logic [45:0] matrix_read [2];
  logic [45:0] matrix_data [2];
  logic [1:0]  matrix_read_enable;
  logic [4:0]  matrix_read_addr [2];
  logic [1:0]  matrix_write_enable;
  logic [4:0]  matrix_write_addr [2];
  logic [45:0] matrix_write_data [2];

  logic signed [7:0]  sample_re [2][3];
  logic signed [7:0]  sample_im [2][3];
  logic signed [15:0] scaled_re [2][3];
  logic signed [15:0] scaled_im [2][3];

  op_t       capture_op;
  op_t       read_op;
  scale_op_t scale_op;
  logic      scale_issue;

  logic                mac_issue;
  logic                mac_negate;
  logic signed [15:0]  mac_a_re;
  logic signed [15:0]  mac_a_im;
  logic signed [15:0]  mac_b_re;
  logic signed [15:0]  mac_b_im;
  logic signed [22:0]  mac_addend_re;
  logic signed [22:0]  mac_addend_im;
  logic [1:0]          mac_addend_shift;
  logic                mac_valid;
  logic signed [41:0]  mac_re;
  logic signed [41:0]  mac_im;
  op_t                 mac_tag;
  op_t                 result_op;

  logic signed [16:0] scale_x_re;
  logic signed [16:0] scale_x_im;
  logic [15:0]        scale_factor;
  logic               scale_valid;
  logic signed [16:0] scale_re;
  logic signed [16:0] scale_im;
  logic [5:0]         scale_tag;
  logic               burst_start_seen;
  scale_op_t          scale_result_op;

  // Round a shifted value and keep it to a symmetric 16-bit operand
  function automatic logic signed [15:0] operand(input logic signed [41:0] value, input int amount);
    logic signed [41:0] rounded;
    rounded = (value + (42'sd1 <<< (amount - 1))) >>> amount;
    if (rounded > 42'sd32767) begin
      return 16'sd32767;
    end
    if (rounded < -42'sd32767) begin
      return -16'sd32767;
    end
    return 16'(rounded);
  endfunction

  function automatic logic signed [41:0] saturate(input logic signed [41:0] value, input int bits);
    logic signed [41:0] high;
    high = (42'sd1 <<< (bits - 1)) - 42'sd1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 42'sd1) begin
      return -high - 42'sd1;
    end
    return value;
  endfunction

  function automatic logic [2:0] entry_of(input logic [1:0] row, input logic [1:0] column);
    logic [1:0] low;
    logic [1:0] high;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    if (low == high) begin
      return 3'(low);
    end
    if (low == 2'd0) begin
      return (high == 2'd1) ? 3'd3 : 3'd4;
    end
    return 3'd5;
  endfunction

  function automatic logic [1:0] entry_row(input logic [2:0] entry);
    case (entry)
      3'd1: return 2'd1;
      3'd2: return 2'd2;
      3'd5: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] entry_column(input logic [2:0] entry);
    case (entry)
      3'd1: return 2'd1;
      3'd2: return 2'd2;
      3'd3: return 2'd1;
      3'd4: return 2'd2;
      3'd5: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  // Operation issued in a given cycle of a symbol or of the final pass
  function automatic op_t decode(input state_t phase, input int issue);
    op_t op;
    int  index;
    op = '0;
    if (phase == SYMBOL) begin
      if (issue >= 3 && issue <= 20) begin
        index = issue - 3;
        op.valid = 1'b1;
        op.kind = KIND_PI;
        op.block = 1'((index / 3) % 2);
        op.row = 2'(index / 6);
        op.column = 2'(index % 3);
        op.first = (index % 3 == 0);
        op.last = (index % 3 == 2);
      end else if (issue >= 21 && issue <= 26) begin
        index = issue - 21;
        op.valid = 1'b1;
        op.kind = KIND_GAMMA;
        op.block = 1'(index / 3);
        op.row = 2'(index % 3);
        op.first = (index % 3 == 0);
        op.last = (index % 3 == 2);
      end else if (issue >= 27 && issue <= 38) begin
        index = issue - 27;
        op.valid = 1'b1;
        op.kind = KIND_ERROR;
        op.output_pol = 1'(index / 6);
        op.block = 1'((index % 6) / 3);
        op.row = 2'(index % 3);
        op.first = (index % 6 == 0);
        op.last = (index % 6 == 5);
      end else if (issue >= 41 && issue <= 52) begin
        index = issue - 41;
        op.valid = 1'b1;
        op.kind = KIND_CROSS;
        op.output_pol = 1'(index / 6);
        op.block = 1'((index % 6) / 3);
        op.row = 2'(index % 3);
        op.first = 1'b1;
        op.last = 1'b1;
      end else if (issue >= 53 && issue <= 64) begin
        index = issue - 53;
        op.valid = 1'b1;
        op.kind = KIND_MATRIX;
        op.block = 1'(index / 6);
        op.entry = 3'(index % 6);
        op.row = entry_row(3'(index % 6));
        op.column = entry_column(3'(index % 6));
        op.first = 1'b1;
        op.last = 1'b1;
      end
    end else if (phase == FINAL) begin
      if (issue >= 3 && issue <= 38) begin
        index = issue - 3;
        op.valid = 1'b1;
        op.kind = KIND_FINAL;
        op.block = 1'(index / 18);
        op.output_pol = 1'((index % 18) / 9);
        op.row = 2'((index % 9) / 3);
        op.column = 2'(index % 3);
        op.first = (index % 3 == 0);
        op.last = (index % 3 == 2);
      end
    end
    if (op.kind == KIND_PI || op.kind == KIND_FINAL) begin
      op.entry = entry_of(op.row, op.column);
    end
    return op;
  endfunction

  // Scaler operation issued in a given cycle of a symbol
  function automatic scale_op_t decode_scale(input int issue);
    scale_op_t op;
    op = '0;
    op.valid = 1'b1;
    case (issue)
      1: op.kind = SCALE_LAMBDA;
      2: op.kind = SCALE_INVERSE;
      37: op.kind = SCALE_ERROR;
      43: begin
        op.kind = SCALE_ERROR;
        op.block = 1'b1;
      end
      default: begin
        op.valid = 1'b0;
        if (issue >= 47 && issue <= 52) begin
          op.valid = 1'b1;
          op.kind = SCALE_NONE;
          op.block = 1'((issue - 47) / 3);
          op.row = 2'((issue - 47) % 3);
        end
      end
    endcase
    return op;
  endfunction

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
        sample_re[q][i] = part[7:0];
        sample_im[q][i] = part[15:8];
        scaled_re[q][i] = 16'(sample_re[q][i]) <<< burst_shift;
        scaled_im[q][i] = 16'(sample_im[q][i]) <<< burst_shift;
      end
    end
  end

  // Decode the operations for operand capture and matrix reads
  assign capture_op = (state == SYMBOL || state == FINAL) ? decode(state, int'(step) + 1) : '0;
  assign read_op = (state == SYMBOL || state == FINAL) ? decode(state, int'(step) + 3) : '0;
  assign scale_op = (state == SYMBOL) ? decode_scale(int'(step) + 1) : '0;
  assign scale_issue = scale_op.valid;

  // Form the MAC operands
  always_comb begin
    logic signed [22:0] matrix_re;
    logic signed [22:0] matrix_im;
    logic signed [15:0] matrix_operand_re;
    logic signed [15:0] matrix_operand_im;
    int working_index;
    int row;
    int column;
    int block;
    int output_pol;

    row = int'(capture_op.row);
    column = int'(capture_op.column);
    block = int'(capture_op.block);
    output_pol = int'(capture_op.output_pol);
    working_index = (2 * output_pol + block) * TAPS + CENTER - 1 + row;

    matrix_re = matrix_data[block][22:0];
    matrix_im = matrix_data[block][45:23];
    matrix_operand_re = operand(42'(matrix_re), 7);
    matrix_operand_im = operand(42'(matrix_im), 7);
    if (row > column) begin
      matrix_operand_im = -matrix_operand_im;
    end

    mac_issue = capture_op.valid;
    mac_negate = 1'b0;
    mac_a_re = '0;
    mac_a_im = '0;
    mac_b_re = '0;
    mac_b_im = '0;
    mac_addend_re = '0;
    mac_addend_im = '0;
    mac_addend_shift = 2'd0;

    case (capture_op.kind)
      KIND_PI: begin
        mac_a_re = matrix_operand_re;
        mac_a_im = matrix_operand_im;
        mac_b_re = scaled_re[block][column];
        mac_b_im = -scaled_im[block][column];
      end
      KIND_GAMMA: begin
        mac_a_re = pi_re[block][row];
        mac_a_im = pi_im[block][row];
        mac_b_re = scaled_re[block][row];
        mac_b_im = scaled_im[block][row];
      end
      KIND_ERROR: begin
        mac_negate = 1'b1;
        mac_a_re = 16'(working_re[working_index] >>> 2);
        mac_a_im = 16'(working_im[working_index] >>> 2);
        mac_b_re = 16'(sample_re[block][row]);
        mac_b_im = 16'(sample_im[block][row]);
        if (capture_op.output_pol) begin
          mac_addend_re = TRAIN_Y_RE[symbol] ? -23'sd128 : 23'sd128;
          mac_addend_im = TRAIN_Y_IM[symbol] ? -23'sd128 : 23'sd128;
        end else begin
          mac_addend_re = TRAIN_X_RE[symbol] ? -23'sd128 : 23'sd128;
          mac_addend_im = TRAIN_X_IM[symbol] ? -23'sd128 : 23'sd128;
        end
        mac_addend_shift = 2'd3;
      end
      KIND_CROSS: begin
        mac_a_re = weighted_re[output_pol];
        mac_a_im = weighted_im[output_pol];
        mac_b_re = scaled_re[block][row];
        mac_b_im = -scaled_im[block][row];
        mac_addend_re = 23'(cross_re[output_pol][block][row]);
        mac_addend_im = 23'(cross_im[output_pol][block][row]);
        mac_addend_shift = 2'd2;
      end
      KIND_MATRIX: begin
        mac_negate = 1'b1;
        mac_a_re = gain_re[block][row];
        mac_a_im = gain_im[block][row];
        mac_b_re = pi_re[block][column];
        mac_b_im = -pi_im[block][column];
        mac_addend_re = matrix_re;
        mac_addend_im = matrix_im;
        mac_addend_shift = 2'd1;
      end
      KIND_FINAL: begin
        mac_a_re = matrix_operand_re;
        mac_a_im = matrix_operand_im;
        mac_b_re = operand(42'(cross_re[output_pol][block][column]), 4);
        mac_b_im = operand(42'(cross_im[output_pol][block][column]), 4);
      end
      default: begin
      end
    endcase
  end

  beq_rls_mac #(
    .TAG_BITS ($bits(op_t)),
    .ACC_BITS (42)
  ) mac (
    .clk          (clk),
    .rst          (rst),
    .issue        (mac_issue),
    .first        (capture_op.first),
    .last         (capture_op.last),
    .negate       (mac_negate),
    .a_re         (mac_a_re),
    .a_im         (mac_a_im),
    .b_re         (mac_b_re),
    .b_im         (mac_b_im),
    .addend_re    (mac_addend_re),
    .addend_im    (mac_addend_im),
    .addend_shift (mac_addend_shift),
    .tag          (capture_op),
    .result_valid (mac_valid),
    .result_re    (mac_re),
    .result_im    (mac_im),
    .result_tag   (mac_tag)
  );

  assign result_op = mac_tag;

  // Form the scaler operands
  always_comb begin
    int block;
    int row;
    block = int'(scale_op.block);
    row = int'(scale_op.row);
    scale_x_re = '0;
    scale_x_im = '0;
    scale_factor = '0;
    case (scale_op.kind)
      SCALE_LAMBDA: begin
        scale_x_re = 17'(lambda_power);
        scale_factor = lambda_clamped;
      end
      SCALE_INVERSE: begin
        scale_x_re = 17'(inverse_power);
        scale_factor = inverse_lambda;
      end
      SCALE_ERROR: begin
        scale_x_re = 17'(error_re[block]);
        scale_x_im = 17'(error_im[block]);
        scale_factor = inverse_power;
      end
      default: begin
        scale_x_re = 17'(pi_re[block][row]);
        scale_x_im = 17'(pi_im[block][row]);
        scale_factor = reciprocal[block];
      end
    endcase
  end

  beq_rls_scaler #(
    .TAG_BITS (6)
  ) scaler (
    .clk          (clk),
    .rst          (rst),
    .issue        (scale_issue),
    .mode         ((scale_op.kind == SCALE_LAMBDA) ? 2'd1 : (scale_op.kind == SCALE_INVERSE) ? 2'd2 : 2'd0),
    .x_re         (scale_x_re),
    .x_im         (scale_x_im),
    .factor       (scale_factor),
    .tag          (scale_op),
    .result_valid (scale_valid),
    .result_re    (scale_re),
    .result_im    (scale_im),
    .result_tag   (scale_tag)
  );

  assign scale_result_op = scale_tag;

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
    if (state == SYMBOL && step == 7'(SYMBOL_CYCLES - 1)) begin
      word_previous <= word_current;
      word_current <= word_next;
    end
  end

  // Matrix reads and writes
  always_comb begin
    for (int block = 0; block < 2; block++) begin
      matrix_read_enable[block] = read_op.valid && (read_op.kind == KIND_PI || read_op.kind == KIND_MATRIX
                                  || read_op.kind == KIND_FINAL) && (int'(read_op.block) == block);
      matrix_read_addr[block] = {2'b00, read_op.entry};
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

  always_ff @(posedge clk) begin
    matrix_data[0] <= matrix_read[0];
    matrix_data[1] <= matrix_read[1];
  end

  // Store the MAC results
  always_ff @(posedge clk) begin
    int block;
    int row;
    int output_pol;
    int working_index;
    logic signed [41:0] value;
    logic signed [41:0] delta_re;
    logic signed [41:0] delta_im;
    logic [4:0]         final_shift;

    block = int'(result_op.block);
    row = int'(result_op.row);
    output_pol = int'(result_op.output_pol);
    working_index = (2 * output_pol + block) * TAPS + CENTER - 1 + row;
    final_shift = 5'd9 - 5'(burst_shift);

    reciprocal_start <= '0;
    matrix_write_enable <= '0;

    // Start each burst from P = P0 and zero cross vectors
    if (state == LOAD) begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          for (int i = 0; i < 3; i++) begin
            cross_re[p][q][i] <= '0;
            cross_im[p][q][i] <= '0;
          end
        end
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
    if (mac_valid && !rst && !burst_start && state != IDLE) begin
      case (result_op.kind)
        KIND_PI: begin
          pi_re[block][row] <= operand(mac_re, 10);
          pi_im[block][row] <= operand(mac_im, 10);
        end
        KIND_GAMMA: begin
          value = $signed(42'(lambda_power)) * 42'sd2 + ((mac_re + 42'sd8) >>> 4);
          if (value < 42'sd1) begin
            gamma[block] <= 24'd1;
          end else if (value > 42'(GAMMA_LIMIT)) begin
            gamma[block] <= GAMMA_LIMIT;
          end else begin
            gamma[block] <= 24'(value);
          end
          reciprocal_start[block] <= 1'b1;
        end
        KIND_ERROR: begin
          error_re[output_pol] <= operand(mac_re, 9);
          error_im[output_pol] <= operand(mac_im, 9);
        end
        KIND_CROSS: begin
          cross_re[output_pol][block][row] <= 22'(saturate((mac_re + 42'sd32) >>> 6, 22));
          cross_im[output_pol][block][row] <= 22'(saturate((mac_im + 42'sd32) >>> 6, 22));
        end
        KIND_MATRIX: begin
          matrix_write_enable[block] <= 1'b1;
          matrix_write_addr[block] <= {2'b00, result_op.entry};
          if (result_op.entry < 3'd3) begin
            matrix_write_data[block] <= {23'd0, 23'(saturate((mac_re + 42'sd4) >>> 3, 23))};
          end else begin
            matrix_write_data[block] <= {23'(saturate((mac_im + 42'sd4) >>> 3, 23)),
                                         23'(saturate((mac_re + 42'sd4) >>> 3, 23))};
          end
        end
        KIND_FINAL: begin
          delta_re = (mac_re + (42'sd1 <<< (final_shift - 5'd1))) >>> final_shift;
          delta_im = (mac_im + (42'sd1 <<< (final_shift - 5'd1))) >>> final_shift;
          working_re[working_index] <= 18'(saturate(42'(working_re[working_index]) + delta_re, 18));
          working_im[working_index] <= 18'(saturate(42'(working_im[working_index]) + delta_im, 18));
        end
        default: begin
        end
      endcase
    end

    // Load the held taps
    if (warm_load) begin
      for (int index = 0; index < 4*TAPS; index++) begin
        working_re[index] <= warm_acc[36*index +: 18];
        working_im[index] <= warm_acc[36*index + 18 +: 18];
      end
    end else if (state == IDLE && go && !go_warm && !rst && !burst_start) begin
      for (int index = 0; index < 4*TAPS; index++) begin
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

  // Store the scaler results
  always_ff @(posedge clk) begin
    int block;
    int row;
    block = int'(scale_result_op.block);
    row = int'(scale_result_op.row);
    if (state == LOAD) begin
      lambda_power <= 16'h8000;
      inverse_power <= 16'h4000;
    end else if (scale_valid && state != IDLE) begin
      case (scale_result_op.kind)
        SCALE_LAMBDA: lambda_power <= 16'(scale_re);
        SCALE_INVERSE: inverse_power <= 16'(scale_re);
        SCALE_ERROR: begin
          weighted_re[block] <= 16'(scale_re);
          weighted_im[block] <= 16'(scale_im);
        end
        default: begin
          gain_re[block][row] <= 16'(scale_re);
          gain_im[block][row] <= 16'(scale_im);
        end
      endcase
    end
  end

  // Present the working set
  always_comb begin
    for (int index = 0; index < 4*TAPS; index++) begin
      working_set[36*index +: 18] = working_re[index];
      working_set[36*index + 18 +: 18] = working_im[index];
    end
  end

endmodule
