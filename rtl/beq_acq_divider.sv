// Radix-2 divider with rounding
module beq_acq_divider #(
  parameter int DEN_BITS = 35,
  parameter int QUO_BITS = 19,
  parameter int OUT_BITS = 17
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                numerator_zero,
  input  logic [DEN_BITS-1:0] high,
  input  logic [QUO_BITS-1:0] low,
  input  logic [DEN_BITS-1:0] denominator,
  output logic [OUT_BITS-1:0] quotient,
  output logic                done
);

  localparam logic [OUT_BITS-1:0] LIMIT = '1;
  localparam int COUNT_BITS = $clog2(QUO_BITS + 2);

  logic [DEN_BITS:0]     remainder;
  logic [DEN_BITS-1:0]   divisor;
  logic [QUO_BITS-1:0]   bits_in;
  logic [QUO_BITS-1:0]   result;
  logic                  overflow;
  logic                  zero;
  logic [COUNT_BITS-1:0] count;
  logic                  running;
  logic                  finishing;

  logic [DEN_BITS+1:0] trial;
  logic [DEN_BITS:0]   shifted;
  logic [QUO_BITS:0]   rounded;

  // Shift one numerator bit in and try a subtraction
  assign shifted = {remainder[DEN_BITS-1:0], bits_in[QUO_BITS-1]};
  assign trial = {1'b0, shifted} - {2'b00, divisor};

  // Round half up and saturate
  assign rounded = ({1'b0, result} + 1'b1) >> 1;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      running <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      remainder <= {1'b0, high};
      divisor <= denominator;
      bits_in <= low;
      result <= '0;
      overflow <= (high >= denominator);
      zero <= numerator_zero;
      count <= COUNT_BITS'(QUO_BITS);
      running <= 1'b1;
      finishing <= 1'b0;
    end else if (running) begin
      if (trial[DEN_BITS+1]) begin
        remainder <= shifted;
        result <= {result[QUO_BITS-2:0], 1'b0};
      end else begin
        remainder <= trial[DEN_BITS:0];
        result <= {result[QUO_BITS-2:0], 1'b1};
      end
      bits_in <= {bits_in[QUO_BITS-2:0], 1'b0};
      count <= count - 1'b1;
      if (count == COUNT_BITS'(1)) begin
        running <= 1'b0;
        finishing <= 1'b1;
      end
    end else if (finishing) begin
      finishing <= 1'b0;
      done <= 1'b1;
      if (zero) begin
        quotient <= '0;
      end else if (overflow || rounded > (QUO_BITS + 1)'(LIMIT)) begin
        quotient <= LIMIT;
      end else begin
        quotient <= rounded[OUT_BITS-1:0];
      end
    end
  end

endmodule
