// Rotation solver
module beq_rotation (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [22:0] power_x,
  input  logic signed [22:0] power_y,
  input  logic signed [22:0] cross_re,
  input  logic signed [22:0] cross_im,
  output logic               done,
  output logic [16:0]        gain,
  output logic signed [17:0] cross_gain_re,
  output logic signed [17:0] cross_gain_im,
  output logic [2:0]         shift
);

  typedef enum logic [2:0] {IDLE, ROOT, RATIO, GAIN} state_t;

  state_t state;

  logic [23:0] power;
  logic [29:0] root_value;
  logic [29:0] root;
  logic [29:0] root_bit;
  logic [34:0] denominator;
  logic [34:0] denominator_part [2];
  logic [21:0] cross_magnitude [2];
  logic        cross_negative [2];

  logic [2:0]  divider_start;
  logic [2:0]  divider_done;
  logic [2:0]  divider_zero;
  logic [34:0] divider_high [3];
  logic [18:0] divider_low [3];
  logic [34:0] divider_denominator [3];
  logic [16:0] quotient [3];

  logic [29:0] root_trial;

  function automatic logic [2:0] normalising_shift(input logic [23:0] value);
    int msb;
    int amount;
    msb = -1;
    for (int position = 0; position < 24; position++) begin
      if (value[position]) begin
        msb = position;
      end
    end
    if (msb < 0) begin
      return 3'd7;
    end
    amount = (22 - msb) / 2;
    if (amount < 0) begin
      amount = 0;
    end
    if (amount > 7) begin
      amount = 7;
    end
    return 3'(amount);
  endfunction

  assign root_trial = root + root_bit;

  // Sequence the solver
  always_ff @(posedge clk) begin
    done <= 1'b0;
    divider_start <= '0;
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            power <= 24'(power_x) + 24'(power_y);
            root_value <= 30'(power_x) << 8;
            root <= '0;
            root_bit <= 30'd1 << 28;
            cross_negative[0] <= cross_re[22];
            cross_negative[1] <= cross_im[22];
            cross_magnitude[0] <= 22'(cross_re[22] ? -cross_re : cross_re);
            cross_magnitude[1] <= 22'(cross_im[22] ? -cross_im : cross_im);
            state <= ROOT;
          end
        end

        ROOT: begin
          if (root_value >= root_trial) begin
            root_value <= root_value - root_trial;
            root <= (root >> 1) + root_bit;
          end else begin
            root <= root >> 1;
          end
          root_bit <= root_bit >> 2;
          if (root_bit[0]) begin
            divider_start <= 3'b111;
            state <= RATIO;
          end
        end

        RATIO: begin
          if (divider_done[1]) begin
            divider_start <= 3'b110;
            state <= GAIN;
          end
        end

        GAIN: begin
          if (divider_done[1]) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Scale the power by 2896 (4096/sqrt(2)) while the root runs
  always_ff @(posedge clk) begin
    denominator_part[0] <= (35'(power) << 11) + (35'(power) << 9);
    denominator_part[1] <= (35'(power) << 8) + (35'(power) << 6) + (35'(power) << 4);
    denominator <= denominator_part[0] + denominator_part[1];
    shift <= normalising_shift(power);
  end

  // Feed the dividers: gain, then the two ratios, then the cross gains
  always_comb begin
    divider_high[0] = 35'(root[14:0]) << 14;
    divider_low[0] = '0;
    divider_denominator[0] = denominator;
    divider_zero[0] = (root[14:0] == '0);
    for (int part = 0; part < 2; part++) begin
      if (state == GAIN) begin
        divider_high[part+1] = 35'(quotient[part+1]) << 12;
        divider_low[part+1] = '0;
        divider_denominator[part+1] = denominator;
        divider_zero[part+1] = (quotient[part+1] == '0);
      end else begin
        divider_high[part+1] = 35'(cross_magnitude[part] >> 8);
        divider_low[part+1] = {cross_magnitude[part][7:0], 11'd0};
        divider_denominator[part+1] = 35'(root[14:0]);
        divider_zero[part+1] = (cross_magnitude[part] == '0);
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : dividers
    beq_acq_divider #(
      .DEN_BITS (35),
      .QUO_BITS (19),
      .OUT_BITS (17)
    ) divider (
      .clk            (clk),
      .rst            (rst),
      .start          (divider_start[index]),
      .numerator_zero (divider_zero[index]),
      .high           (divider_high[index]),
      .low            (divider_low[index]),
      .denominator    (divider_denominator[index]),
      .quotient       (quotient[index]),
      .done           (divider_done[index])
    );
  end

  // Apply the signs of the cross term
  assign gain = quotient[0];
  assign cross_gain_re = cross_negative[0] ? -18'(quotient[1]) : 18'(quotient[1]);
  assign cross_gain_im = cross_negative[1] ? -18'(quotient[2]) : 18'(quotient[2]);

endmodule
