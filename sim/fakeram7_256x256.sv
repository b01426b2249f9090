// Simulation model of the fakeram7_256x256 macro: read before write,
// whole-word writes, read data unknown after a cycle without access
// unless +sram_hold_read is given
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:255];

  // Only the power runs hold the read data, as the macro does. The timer counts
  // each change to or from an unknown as half a toggle.
  bit hold_read;
  initial hold_read = $test$plusargs("sram_hold_read");

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else if (!hold_read) begin
      rd_out <= 'x;
    end
  end

endmodule
