// Free list of page addresses, bits 39:8, in posting order
module kvq_free_list
  import kvq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        post_valid,
  input  logic [31:0] post_address,
  output logic        post_refused,

  input  logic        pop,
  output logic [31:0] head_address,
  output logic [5:0]  entry_count
);

  localparam int POINTER_BITS = $clog2(FREE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    accept;

  // a posting is refused when the list held 32 before the cycle, whatever the pop
  assign accept = post_valid && (entry_count != 6'(FREE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
      post_refused <= 1'b0;
    end else begin
      post_refused <= post_valid && !accept;
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      entry_count <= entry_count + 6'(accept) - 6'(pop);
    end
  end

  // entries, one gate each, behind a gate for all
  // A posting comes from a register of the register unit, so that register
  // alone can open the entries' clock in time.
  logic [31:0] entry [FREE_DEPTH];
  logic        post_clk;

  kvq_clock_gate u_post_gate (
    .clk(clk),
    .enable(post_valid),
    .scan_en(scan_en),
    .gated_clk(post_clk)
  );

  for (genvar i = 0; i < FREE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    kvq_clock_gate u_entry_gate (
      .clk(post_clk),
      .enable(accept && (write_pointer == POINTER_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk) begin
      value <= post_address;
    end

    assign entry[i] = value;
  end

  assign head_address = entry[read_pointer];

  a_pop_nonempty: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> entry_count != 6'd0);

endmodule
