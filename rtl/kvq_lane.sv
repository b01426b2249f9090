// A quantizer lane computes code = clamp(rne_int(fp32(fp32(x - zp) * r)), 0, 15).
// The subtract takes two stages, the 24x8 multiply two more with y and r
// registered together ahead of it, and the last stage rounds and clamps. Each
// stage register is gated by the valid of the stage before, so the input register
// holds its value while no valid arrives. The zero point and r move down the
// stages only when the flush marks them new, because all feeds of one value
// token share them.
module kvq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_param_new,
  input  logic [15:0] in_value,
  input  logic [15:0] in_zero_point,
  input  logic [14:0] in_reciprocal,
  output logic        code_valid,
  output logic [3:0]  code
);

  // valid chain
  logic input_valid;
  logic align_valid;
  logic difference_valid;
  logic partial_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      align_valid <= 1'b0;
      difference_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      align_valid <= input_valid;
      difference_valid <= align_valid;
      partial_valid <= difference_valid;
      product_valid <= partial_valid;
      code_valid <= product_valid;
    end
  end

  // parameter chain
  logic input_param_new;
  logic align_param_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_param_new <= 1'b0;
      align_param_new <= 1'b0;
    end else begin
      input_param_new <= in_valid && in_param_new;
      align_param_new <= input_param_new;
    end
  end

  // input register
  logic        input_clk;
  logic        input_param_clk;
  logic [15:0] value;
  logic [15:0] zero_point;
  logic [14:0] input_reciprocal;

  kvq_clock_gate u_gate_input (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  kvq_clock_gate u_gate_input_param (
    .clk(clk),
    .enable(in_valid && in_param_new),
    .scan_en(scan_en),
    .gated_clk(input_param_clk)
  );

  // We clean x on its way in, which keeps the first subtract stage short.
  always_ff @(posedge input_clk) begin
    value <= kvq_pkg::bf16_clean(in_value);
  end

  always_ff @(posedge input_param_clk) begin
    zero_point <= in_zero_point;
    input_reciprocal <= in_reciprocal;
  end

  // subtract, first half
  logic [33:0] window;
  logic [7:0]  window_exponent;
  logic        window_negative;

  kvq_sub_align u_align (
    .minuend(value),
    .subtrahend(zero_point),
    .window(window),
    .exponent(window_exponent),
    .negative(window_negative)
  );

  logic        align_clk;
  logic        align_param_clk;
  logic [33:0] align_window;
  logic [7:0]  align_exponent;
  logic        align_negative;
  logic [14:0] align_reciprocal;

  kvq_clock_gate u_gate_align (
    .clk(clk),
    .enable(input_valid),
    .scan_en(scan_en),
    .gated_clk(align_clk)
  );

  kvq_clock_gate u_gate_align_param (
    .clk(clk),
    .enable(input_param_new),
    .scan_en(scan_en),
    .gated_clk(align_param_clk)
  );

  always_ff @(posedge align_clk) begin
    align_window <= window;
    align_exponent <= window_exponent;
    align_negative <= window_negative;
  end

  always_ff @(posedge align_param_clk) begin
    align_reciprocal <= input_reciprocal;
  end

  // subtract, second half
  logic [23:0] rounded_significand;
  logic [9:0]  rounded_exponent;
  logic        rounded_zero;
  logic        underflow;
  logic        overflow;

  kvq_sub_round u_round (
    .window(align_window),
    .exponent(align_exponent),
    .significand(rounded_significand),
    .result_exponent(rounded_exponent),
    .zero(rounded_zero)
  );

  // A negative y only arises for x below its zero point, which the statistics
  // exclude. We code it 0, as the clamp would.
  assign underflow = rounded_zero | align_negative | rounded_exponent[9] | (rounded_exponent == 10'd0);
  assign overflow = !rounded_exponent[9] && rounded_exponent[8:0] >= 9'd255;

  logic        difference_clk;
  logic        difference_param_clk;
  logic [23:0] y_significand;
  logic [7:0]  y_exponent;
  logic        y_zero;
  logic        y_infinite;
  logic [14:0] reciprocal;

  kvq_clock_gate u_gate_difference (
    .clk(clk),
    .enable(align_valid),
    .scan_en(scan_en),
    .gated_clk(difference_clk)
  );

  kvq_clock_gate u_gate_difference_param (
    .clk(clk),
    .enable(align_param_new),
    .scan_en(scan_en),
    .gated_clk(difference_param_clk)
  );

  always_ff @(posedge difference_clk) begin
    y_significand <= rounded_significand;
    y_exponent <= rounded_exponent[7:0];
    y_zero <= underflow;
    y_infinite <= overflow & ~underflow;
  end

  always_ff @(posedge difference_param_clk) begin
    reciprocal <= align_reciprocal;
  end

  // multiply, first half
  // q = P * 2^(T - 30) with P the 32-bit significand product and T the sum of
  // the unbiased exponents. Below T = -2 the code is 0, above T = 3 it is 15.
  logic [7:0]  reciprocal_significand;
  logic        reciprocal_zero;
  logic [27:0] product_low;
  logic [27:0] product_high;
  logic [8:0]  exponent_sum;
  logic        tiny;
  logic        huge;
  logic        force_zero;
  logic        force_full;

  always_comb begin
    reciprocal_zero = reciprocal[14:7] == 8'h00;
    reciprocal_significand = {1'b1, reciprocal[6:0]};
    product_low = y_significand * reciprocal_significand[3:0];
    product_high = y_significand * reciprocal_significand[7:4];
    exponent_sum = {1'b0, y_exponent} + {1'b0, reciprocal[14:7]};
    tiny = exponent_sum < 9'd252;
    huge = exponent_sum > 9'd257;
    force_zero = reciprocal_zero | (~y_infinite & (y_zero | tiny));
    force_full = ~reciprocal_zero & (y_infinite | (~y_zero & huge));
  end

  logic        partial_clk;
  logic [27:0] partial_low;
  logic [27:0] partial_high;
  logic [2:0]  partial_select;
  logic        partial_zero;
  logic        partial_full;

  kvq_clock_gate u_gate_partial (
    .clk(clk),
    .enable(difference_valid),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= product_low;
    partial_high <= product_high;
    partial_select <= exponent_sum[2:0] - 3'd4;
    partial_zero <= force_zero;
    partial_full <= force_full;
  end

  // multiply, second half, with the RNE rounding of q to FP32
  logic [31:0] product;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic [24:0] q_significand;
  logic [25:0] q_scaled;

  always_comb begin
    product = {4'b0, partial_low} + {partial_high, 4'b0};
    if (product[31]) begin
      kept = product[31:8];
      guard = product[7];
      sticky = |product[6:0];
    end else begin
      kept = product[30:7];
      guard = product[6];
      sticky = |product[5:0];
    end
    q_significand = {1'b0, kept} + {24'b0, guard & (sticky | kept[0])};
    if (product[31]) begin
      q_scaled = {q_significand, 1'b0};
    end else begin
      q_scaled = {1'b0, q_significand};
    end
  end

  logic        product_clk;
  logic [25:0] q_value;
  logic [2:0]  q_select;
  logic        q_zero;
  logic        q_full;

  kvq_clock_gate u_gate_product (
    .clk(clk),
    .enable(partial_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    q_value <= q_scaled;
    q_select <= partial_select;
    q_zero <= partial_zero;
    q_full <= partial_full;
  end

  // round to integer and clamp
  // q_value holds q * 2^(25 - select) for select = T + 2 in 0..5.
  logic [30:0] q_shifted;
  logic [5:0]  integer_part;
  logic        half;
  logic [23:0] below_half;
  logic [6:0]  nearest;
  logic [3:0]  next_code;

  always_comb begin
    q_shifted = {5'b0, q_value} << q_select;
    integer_part = q_shifted[30:25];
    half = q_shifted[24];
    below_half = q_shifted[23:0];
    nearest = {1'b0, integer_part} + {6'b0, half & ((|below_half) | integer_part[0])};
    if (q_zero) begin
      next_code = 4'd0;
    end else if (q_full || nearest > 7'd15) begin
      next_code = 4'd15;
    end else begin
      next_code = nearest[3:0];
    end
  end

  logic code_clk;

  kvq_clock_gate u_gate_code (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code <= next_code;
  end

  // A later stage that keeps its r must already hold the one it would have
  // loaded. The lane proof's frontend takes no concurrent assertions, so they
  // are left out there.
`ifndef FORMAL
  property held_align_reciprocal;
    @(posedge clk) disable iff (!rst_n) input_valid && !input_param_new |-> input_reciprocal == align_reciprocal;
  endproperty
  assert property (held_align_reciprocal);

  property held_reciprocal;
    @(posedge clk) disable iff (!rst_n) align_valid && !align_param_new |-> align_reciprocal == reciprocal;
  endproperty
  assert property (held_reciprocal);
`endif

endmodule
