// Page packer and page slot states.
// The packer gathers the lane codes of one beat, 32/LANES cycles of LANES codes
// filled LSB first, and writes the whole beat to the staging ring; parameter
// beats are registered and written as they come. Each of the two page slots is
// used from pk_start until the writer has sent its last W beat, and full from
// pk_end until the writer takes it.
module kvq_packer
  import kvq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // flush side
  output logic               pk_page_free,
  input  logic               pk_start,
  input  logic [15:0]        pk_seq,
  input  logic               pk_code_valid,
  input  logic [4*LANES-1:0] pk_codes,
  input  logic [8:0]         pk_code_beat,
  input  logic               pk_param_valid,
  input  logic [8:0]         pk_param_beat,
  input  logic [127:0]       pk_param_data,
  input  logic               pk_end,
  input  logic               pk_frame_err,
  input  logic               pk_special,

  // staging writes
  output logic               code_write,
  output logic               code_slot,
  output logic [7:0]         code_row,
  output logic [127:0]       code_data,
  output logic               param_write,
  output logic [7:0]         param_row,
  output logic [127:0]       param_data,

  // page hand-over
  input  logic               write_slot,
  input  logic               page_taken,
  input  logic               page_released,
  output logic               page_ready,
  output logic [15:0]        page_seq,
  output logic               page_frame_err,
  output logic               page_special
);

  localparam int SLICES = 32 / LANES;
  localparam int SLICE_BITS = 4 * LANES;
  localparam int POSITION_BITS = $clog2(SLICES);

  // code input register
  logic                     code_hold_clk;
  logic [SLICE_BITS-1:0]    code_hold;
  logic [7:0]               code_hold_row;
  logic                     code_hold_slot;
  logic [POSITION_BITS-1:0] slice_position;
  logic [SLICES-1:0]        slice_load;
  logic                     pack_slot;
  logic                     pack_slot_next;
  logic                     next_slot;

  kvq_clock_gate u_code_hold_gate (
    .clk(clk),
    .enable(pk_code_valid),
    .scan_en(scan_en),
    .gated_clk(code_hold_clk)
  );

  always_ff @(posedge code_hold_clk) begin
    code_hold <= pk_codes;
    code_hold_row <= pk_code_beat[7:0];
    code_hold_slot <= pack_slot_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_position <= '0;
      slice_load <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        slice_load[k] <= pk_code_valid && (slice_position == POSITION_BITS'(k));
      end
      if (pk_start && !pk_code_valid) begin
        slice_position <= '0;
      end else if (pk_code_valid) begin
        slice_position <= slice_position + 1'b1;
      end
    end
  end

  // beat assembly, one gate a slice
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic slice_clk;

    kvq_clock_gate u_slice_gate (
      .clk(clk),
      .enable(slice_load[k]),
      .scan_en(scan_en),
      .gated_clk(slice_clk)
    );

    logic [SLICE_BITS-1:0] slice;

    always_ff @(posedge slice_clk) begin
      slice <= code_hold;
    end

    assign code_data[k*SLICE_BITS +: SLICE_BITS] = slice;

    if (k == SLICES - 1) begin : g_last
      always_ff @(posedge slice_clk) begin
        code_row <= code_hold_row;
        code_slot <= code_hold_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_write <= 1'b0;
    end else begin
      code_write <= slice_load[SLICES-1];
    end
  end

  // parameter beats
  logic param_clk;

  kvq_clock_gate u_param_gate (
    .clk(clk),
    .enable(pk_param_valid),
    .scan_en(scan_en),
    .gated_clk(param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_data <= pk_param_data;
    param_row <= {pack_slot_next, pk_param_beat[6:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_write <= 1'b0;
    end else begin
      param_write <= pk_param_valid;
    end
  end

  // page end
  logic page_end;
  logic page_end_slot;
  logic page_end_frame_err;
  logic page_end_special;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_end <= 1'b0;
      page_end_slot <= 1'b0;
      page_end_frame_err <= 1'b0;
      page_end_special <= 1'b0;
    end else begin
      page_end <= pk_end;
      page_end_slot <= pack_slot;
      page_end_frame_err <= pk_frame_err;
      page_end_special <= pk_special;
    end
  end

  // slot states
  logic [1:0] slot_used;
  logic [1:0] slot_full;
  logic [1:0] slot_frame_err;
  logic [1:0] slot_special;
  logic [1:0] slot_used_next;

  assign next_slot = ~pack_slot;

  always_comb begin
    slot_used_next = slot_used;
    if (page_released) begin
      slot_used_next[write_slot] = 1'b0;
    end
    if (pk_start) begin
      slot_used_next[next_slot] = 1'b1;
    end
  end

  // the next page may start in the cycle that ends the current one
  assign pack_slot_next = pk_start ? next_slot : pack_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      slot_full <= '0;
      slot_frame_err <= '0;
      slot_special <= '0;
      pack_slot <= 1'b1;
      pk_page_free <= 1'b0;
    end else begin
      slot_used <= slot_used_next;
      pack_slot <= pack_slot_next;
      pk_page_free <= !slot_used_next[~pack_slot_next];
      if (page_taken) begin
        slot_full[write_slot] <= 1'b0;
      end
      if (page_end) begin
        slot_full[page_end_slot] <= 1'b1;
        slot_frame_err[page_end_slot] <= page_end_frame_err;
        slot_special[page_end_slot] <= page_end_special;
      end
    end
  end

  // group sequence of each slot
  logic [15:0] slot_seq [2];

  for (genvar s = 0; s < 2; s++) begin : g_seq
    logic seq_clk;

    kvq_clock_gate u_seq_gate (
      .clk(clk),
      .enable(pk_start && (next_slot == 1'(s))),
      .scan_en(scan_en),
      .gated_clk(seq_clk)
    );

    logic [15:0] seq;

    always_ff @(posedge seq_clk) begin
      seq <= pk_seq;
    end

    assign slot_seq[s] = seq;
  end

  assign page_ready = slot_full[write_slot];
  assign page_seq = slot_seq[write_slot];
  assign page_frame_err = slot_frame_err[write_slot];
  assign page_special = slot_special[write_slot];

  // flush contract
  a_code_beat: assert property (@(posedge clk) disable iff (!rst_n)
    pk_code_valid |-> !pk_code_beat[8]);
  a_param_beat: assert property (@(posedge clk) disable iff (!rst_n)
    pk_param_valid |-> pk_param_beat >= 9'(KPARAM_BASE) && pk_param_beat < 9'(PAGE_BEATS));
  a_start_free: assert property (@(posedge clk) disable iff (!rst_n)
    pk_start |-> pk_page_free);

endmodule
