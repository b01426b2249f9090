// Completion record consumer
module kvq_tb_cpl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  longint      cycle,
  input  int          ready_percent,
  input  logic        cpl_valid,
  input  logic [63:0] cpl_data,
  output logic        cpl_ready,
  output int          errors
);

  logic        waiting;
  logic [63:0] waiting_data;

  initial errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d: completion: %s", cycle, text);
    errors++;
  endtask

  always @(posedge clk) begin
    cpl_ready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;

    if (!rst_n || !checks_on) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && !cpl_valid) begin
        fail("cpl_valid fell before the record was taken");
      end
      if (waiting && cpl_valid && cpl_data !== waiting_data) begin
        fail($sformatf("cpl_data changed while waiting: %h to %h", waiting_data, cpl_data));
      end
      waiting <= cpl_valid && !cpl_ready;
      waiting_data <= cpl_data;
    end
  end

endmodule
