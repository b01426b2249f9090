// Range assumption and forced-full lemma of the quantizer lane
module kvq_lane_checks (
  input logic       clk,
  input logic       difference_valid,
  input logic       product_valid,
  input logic [14:0] reciprocal,
  input logic       reciprocal_zero,
  input logic       y_infinite,
  input logic       y_zero,
  input logic       huge,
  input logic       q_full,
  input logic       q_zero,
  input logic [6:0] nearest
);

  localparam logic [14:0] SATURATED_RECIPROCAL = 15'h0170;

  int overflow_loads;

  initial overflow_loads = 0;

  // range assumption
  // The zero point is the minimum of the range and r is 15/d for that range,
  // so y * r stays below 16, and y overflows only where d saturated, whose r
  // is 0x0170.
  always @(posedge clk) begin
    if (difference_valid && !reciprocal_zero) begin
      assume (!y_infinite || reciprocal == SATURATED_RECIPROCAL);
      assume (y_infinite || y_zero || !huge);
    end
  end

  // forced-full lemma
  always @(posedge clk) begin
    if (product_valid && q_full && !q_zero) begin
      assert (nearest >= 7'd15);
    end
  end

`ifndef FORMAL
  always @(posedge clk) begin
    if (difference_valid && y_infinite && !reciprocal_zero) begin
      overflow_loads++;
    end
  end

  final begin
    $display("MUTANTS lane %m: %0d overflowing differences coded", overflow_loads);
  end
`endif

endmodule

bind kvq_lane kvq_lane_checks u_lane_checks (.*);
