// One restoring division stage, one quotient bit
module kvq_divider_step #(
  parameter int INDEX = 0,
  parameter int SIDE_WIDTH = 34
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  hold,
  input  logic                  in_valid,
  input  logic [24:0]           in_remainder,
  input  logic [23:0]           in_divisor,
  input  logic [9:0]            in_quotient,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [24:0]           out_remainder,
  output logic [23:0]           out_divisor,
  output logic [9:0]            out_quotient,
  output logic [SIDE_WIDTH-1:0] out_side
);

  // The remainder stays below twice the divisor, so what we keep is below
  // the divisor and bit 24 of a kept difference is always 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        bit_one;
  logic [23:0] kept;
  logic [9:0]  quotient;
  logic        stage_clk;

  always_comb begin
    difference = {1'b0, in_remainder} - {2'b0, in_divisor};
    bit_one = ~difference[25];
    if (bit_one) begin
      kept = difference[23:0];
    end else begin
      kept = in_remainder[23:0];
    end
    quotient = in_quotient;
    quotient[9-INDEX] = bit_one;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= in_valid;
    end
  end

  kvq_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid & ~hold),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_remainder <= {kept, 1'b0};
    out_divisor <= in_divisor;
    out_quotient <= quotient;
    out_side <= in_side;
  end

endmodule
