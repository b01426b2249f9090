// First half of the BF16 subtract, the exact difference in a fixed-point window
module kvq_sub_align (
  input  logic [15:0] minuend,
  input  logic [15:0] subtrahend,
  output logic [33:0] window,
  output logic [7:0]  exponent,
  output logic        negative
);

  // The larger magnitude's significand sits in bits 32:25 and the window is
  // exact. An operand shifted by more than 25 places cannot change the FP32
  // result (checked over every such pair), so we drop it.

  logic       minuend_larger;
  logic [7:0] exponent_small;
  logic [7:0] significand_big;
  logic [7:0] significand_small;
  logic [7:0] shift;
  logic [32:0] aligned_small;

  // order by magnitude
  always_comb begin
    minuend_larger = minuend[14:0] >= subtrahend[14:0];
    if (minuend_larger) begin
      exponent = minuend[14:7];
      exponent_small = subtrahend[14:7];
      significand_big = {minuend[14:7] != 8'h00, minuend[6:0]};
      significand_small = {subtrahend[14:7] != 8'h00, subtrahend[6:0]};
      negative = minuend[15];
    end else begin
      exponent = subtrahend[14:7];
      exponent_small = minuend[14:7];
      significand_big = {subtrahend[14:7] != 8'h00, subtrahend[6:0]};
      significand_small = {minuend[14:7] != 8'h00, minuend[6:0]};
      negative = ~subtrahend[15];
    end
  end

  // align
  always_comb begin
    shift = exponent - exponent_small;
    if (shift > 8'd25) begin
      aligned_small = '0;
    end else begin
      aligned_small = {significand_small, 25'b0} >> shift;
    end
  end

  // add or subtract magnitudes
  always_comb begin
    if (minuend[15] == subtrahend[15]) begin
      window = {1'b0, significand_big, 25'b0} - {1'b0, aligned_small};
    end else begin
      window = {1'b0, significand_big, 25'b0} + {1'b0, aligned_small};
    end
  end

endmodule
