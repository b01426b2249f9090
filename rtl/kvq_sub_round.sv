// Second half of the BF16 subtract, normalized and rounded to FP32
module kvq_sub_round (
  input  logic [33:0] window,
  input  logic [7:0]  exponent,
  output logic [23:0] significand,
  output logic [9:0]  result_exponent,
  output logic        zero
);

  // A nonzero window always has its leading one in bits 33:24, since deep
  // cancellation only happens for exponents at most one apart. The result
  // exponent is two's complement and may fall below 1 or reach 255 and 256,
  // and each user decides what underflow and overflow mean.

  logic [3:0]  shift;
  logic [33:0] normalized;
  logic        round_up;
  logic [24:0] rounded;

  // leading one
  always_comb begin
    zero = 1'b0;
    shift = 4'd0;
    if (window[33]) begin
      shift = 4'd0;
    end else if (window[32]) begin
      shift = 4'd1;
    end else if (window[31]) begin
      shift = 4'd2;
    end else if (window[30]) begin
      shift = 4'd3;
    end else if (window[29]) begin
      shift = 4'd4;
    end else if (window[28]) begin
      shift = 4'd5;
    end else if (window[27]) begin
      shift = 4'd6;
    end else if (window[26]) begin
      shift = 4'd7;
    end else if (window[25]) begin
      shift = 4'd8;
    end else if (window[24]) begin
      shift = 4'd9;
    end else begin
      zero = 1'b1;
    end
  end

  // normalize and round to 24 bits
  always_comb begin
    normalized = window << shift;
    round_up = normalized[9] & ((|normalized[8:0]) | normalized[10]);
    rounded = {1'b0, normalized[33:10]} + {24'b0, round_up};
    if (rounded[24]) begin
      significand = 24'h800000;
    end else begin
      significand = rounded[23:0];
    end
    result_exponent = {2'b00, exponent} + 10'd1 + {9'b0, rounded[24]} - {6'b0, shift};
  end

endmodule
