// Pipelined divider for r = bf16(15/d) and scale = bf16(d/15), d = fp32(max - min).
// Two stages form d, ten restoring stages produce one quotient bit each, and the
// last stage rounds the ten bits with the remainder as sticky. The dividend and
// divisor are 1.875 and the significand of d, swapped for the scale. The minimum
// and a tag ride along, and hold freezes every stage.
module kvq_divider #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 in_valid,
  input  logic                 in_scale,
  input  logic [15:0]          in_minimum,
  input  logic [15:0]          in_maximum,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic                 out_scale,
  output logic [15:0]          out_result,
  output logic [15:0]          out_minimum,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  localparam int STEPS = 10;

  localparam logic [23:0] FIFTEEN = 24'hF00000;

  // operand register
  logic                 operand_valid;
  logic                 operand_clk;
  logic                 operand_scale;
  logic [15:0]          operand_minimum;
  logic [15:0]          operand_maximum;
  logic [TAG_WIDTH-1:0] operand_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (!hold) begin
      operand_valid <= in_valid;
    end
  end

  kvq_clock_gate u_gate_operand (
    .clk(clk),
    .enable(in_valid & ~hold),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_scale <= in_scale;
    operand_minimum <= in_minimum;
    operand_maximum <= in_maximum;
    operand_tag <= in_tag;
  end

  // range, first half
  logic [33:0] window;
  logic [7:0]  window_exponent;
  logic        window_negative;

  kvq_sub_align u_align (
    .minuend(operand_maximum),
    .subtrahend(operand_minimum),
    .window(window),
    .exponent(window_exponent),
    .negative(window_negative)
  );

  logic                 align_valid;
  logic                 align_clk;
  logic                 align_scale;
  logic [33:0]          align_window;
  logic [7:0]           align_exponent;
  logic                 align_negative;
  logic [15:0]          align_minimum;
  logic [TAG_WIDTH-1:0] align_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else if (!hold) begin
      align_valid <= operand_valid;
    end
  end

  kvq_clock_gate u_gate_align (
    .clk(clk),
    .enable(operand_valid & ~hold),
    .scan_en(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_scale <= operand_scale;
    align_window <= window;
    align_exponent <= window_exponent;
    align_negative <= window_negative;
    align_minimum <= operand_minimum;
    align_tag <= operand_tag;
  end

  // range, second half
  // d saturates at 0x7F7FFFFF, and d below 2^-122 is flat.
  logic [23:0] rounded_significand;
  logic [9:0]  rounded_exponent;
  logic        rounded_zero;
  logic        saturate;
  logic        flat;
  logic [23:0] range_significand;
  logic [7:0]  range_exponent;

  kvq_sub_round u_round (
    .window(align_window),
    .exponent(align_exponent),
    .significand(rounded_significand),
    .result_exponent(rounded_exponent),
    .zero(rounded_zero)
  );

  always_comb begin
    saturate = !rounded_exponent[9] && rounded_exponent[8:0] >= 9'd255;
    flat = rounded_zero | align_negative | rounded_exponent[9] | (rounded_exponent[8:0] < 9'd5);
    if (saturate) begin
      range_significand = 24'hFFFFFF;
      range_exponent = 8'd254;
    end else begin
      range_significand = rounded_significand;
      range_exponent = rounded_exponent[7:0];
    end
  end

  logic                 range_valid;
  logic                 range_clk;
  logic                 range_scale;
  logic                 range_flat;
  logic [23:0]          range_d;
  logic [7:0]           range_d_exponent;
  logic [15:0]          range_minimum;
  logic [TAG_WIDTH-1:0] range_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else if (!hold) begin
      range_valid <= align_valid;
    end
  end

  kvq_clock_gate u_gate_range (
    .clk(clk),
    .enable(align_valid & ~hold),
    .scan_en(scan_en),
    .gated_clk(range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_scale <= align_scale;
    range_flat <= flat;
    range_d <= range_significand;
    range_d_exponent <= range_exponent;
    range_minimum <= align_minimum;
    range_tag <= align_tag;
  end

  // quotient steps
  // The biased result exponent is 257 - e for r and e - 3 for the scale,
  // one less when the first quotient bit is 0. The flag, the exponent, the
  // minimum and the tag travel alongside as one side field.
  localparam int SIDE_WIDTH = TAG_WIDTH + 26;

  logic                  step_valid [0:STEPS];
  logic [24:0]           step_remainder [0:STEPS];
  logic [23:0]           step_divisor [0:STEPS];
  logic [9:0]            step_quotient [0:STEPS];
  logic [SIDE_WIDTH-1:0] step_side [0:STEPS];
  logic [7:0]            first_exponent;

  always_comb begin
    if (range_scale) begin
      step_remainder[0] = {1'b0, range_d};
      step_divisor[0] = FIFTEEN;
      first_exponent = range_d_exponent - 8'd3;
    end else begin
      step_remainder[0] = {1'b0, FIFTEEN};
      step_divisor[0] = range_d;
      first_exponent = 8'd1 - range_d_exponent;
    end
  end

  assign step_valid[0] = range_valid;
  assign step_quotient[0] = '0;
  assign step_side[0] = {range_scale, range_flat, first_exponent, range_minimum, range_tag};

  for (genvar k = 0; k < STEPS; k++) begin : g_step
    kvq_divider_step #(
      .INDEX(k),
      .SIDE_WIDTH(SIDE_WIDTH)
    ) u_step (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .hold(hold),
      .in_valid(step_valid[k]),
      .in_remainder(step_remainder[k]),
      .in_divisor(step_divisor[k]),
      .in_quotient(step_quotient[k]),
      .in_side(step_side[k]),
      .out_valid(step_valid[k+1]),
      .out_remainder(step_remainder[k+1]),
      .out_divisor(step_divisor[k+1]),
      .out_quotient(step_quotient[k+1]),
      .out_side(step_side[k+1])
    );
  end

  // round to BF16
  logic                 last_scale;
  logic                 last_flat;
  logic [7:0]           last_exponent;
  logic [15:0]          last_minimum;
  logic [TAG_WIDTH-1:0] last_tag;
  logic [9:0]           quotient;
  logic [6:0]           fraction;
  logic                 guard;
  logic                 sticky;
  logic [7:0]           rounded;
  logic [7:0]           exponent;
  logic [15:0]          result;

  assign {last_scale, last_flat, last_exponent, last_minimum, last_tag} = step_side[STEPS];
  assign quotient = step_quotient[STEPS];

  always_comb begin
    if (quotient[9]) begin
      fraction = quotient[8:2];
      guard = quotient[1];
      sticky = quotient[0] | (step_remainder[STEPS] != 25'd0);
      exponent = last_exponent;
    end else begin
      fraction = quotient[7:1];
      guard = quotient[0];
      sticky = step_remainder[STEPS] != 25'd0;
      exponent = last_exponent - 8'd1;
    end
    rounded = {1'b0, fraction} + {7'b0, guard & (sticky | fraction[0])};
    if (last_flat) begin
      result = 16'h0000;
    end else begin
      result = {1'b0, exponent + {7'b0, rounded[7]}, rounded[6:0]};
    end
  end

  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= step_valid[STEPS];
    end
  end

  kvq_clock_gate u_gate_result (
    .clk(clk),
    .enable(step_valid[STEPS] & ~hold),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_scale <= last_scale;
    out_result <= result;
    out_minimum <= last_minimum;
    out_tag <= last_tag;
  end

  // any stage holding an operation
  logic [STEPS:1] steps_valid;

  for (genvar k = 1; k <= STEPS; k++) begin : g_busy
    assign steps_valid[k] = step_valid[k];
  end

  assign busy = operand_valid | align_valid | range_valid | (|steps_valid) | out_valid;

endmodule
