// AXI4-Stream slave at the west edge. Accepted beats go into the input
// register, which feeds the window's write queues a full cycle of wire away
// and the cleaned statistics stream. Beat, token and group counters run on
// accepted beats alone, so kv_tlast is only checked, never used to realign.
// kv_tready comes from per-side credits that the window returns as it
// writes words into the macros.
module kvq_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         kv_tvalid,
  output logic         kv_tready,
  input  logic [127:0] kv_tdata,
  input  logic         kv_tlast,
  input  logic         ctrl_enable,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_index,
  output logic [4:0]   beat_token,
  output logic [1:0]   beat_seq,
  input  logic         key_pop,
  input  logic         value_pop,

  output logic         sb_valid,
  output logic         sb_parity,
  output logic [4:0]   sb_token,
  output logic [4:0]   sb_beat,
  output logic [127:0] sb_data,

  output logic         close_valid,
  output logic         close_frame_err,
  output logic         close_special,

  output logic         ev_frame_err,
  output logic         status_ingest_stalled,
  output logic [15:0]  group_seq
);

  localparam int QUEUE_WORDS = 5;
  localparam logic [4:0] LAST_BEAT = 5'(kvq_pkg::BEATS_PER_TOKEN - 1);
  localparam logic [4:0] LAST_TOKEN = 5'(kvq_pkg::TOKENS - 1);

  logic         accept;
  logic         beat_ready;
  logic [4:0]   beat_count;
  logic [4:0]   token_count;
  logic [4:0]   beat_count_next;
  logic         last_beat;
  logic         input_clk;
  logic         beat_tlast;

  logic [2:0]   key_credit;
  logic [2:0]   value_credit;
  logic [2:0]   key_credit_next;
  logic [2:0]   value_credit_next;
  logic         allocate_key;
  logic         allocate_value;
  logic         credit_ok;

  logic         beat_closes;
  logic         beat_mismatch;
  logic         beat_special;
  logic         frame_sticky;
  logic         special_sticky;
  logic         stats_clk;
  logic [127:0] beat_clean;

  // acceptance and counters
  // The ready register leaves reset set, and rst_n masks it at the port, so
  // that kv_tready is low during reset and high in the first cycle after it.
  assign kv_tready = beat_ready && rst_n;
  assign accept = kv_tvalid && kv_tready;
  assign last_beat = beat_count == LAST_BEAT;
  assign beat_count_next = accept ? beat_count + 5'd1 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      token_count <= '0;
      group_seq <= '0;
    end else if (accept) begin
      beat_count <= beat_count_next;
      if (last_beat) begin
        token_count <= token_count + 5'd1;
      end
      if (last_beat && token_count == LAST_TOKEN) begin
        group_seq <= group_seq + 16'd1;
      end
    end
  end

  // input register
  kvq_clock_gate u_gate_input (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= kv_tdata;
    beat_tlast <= kv_tlast;
    beat_index <= beat_count;
    beat_token <= token_count;
    beat_seq <= group_seq[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // credits and ready
  assign allocate_key = accept && !beat_count[4] && !beat_count[0];
  assign allocate_value = accept && beat_count[4] && !beat_count[0];
  assign key_credit_next = key_credit - 3'(allocate_key) + 3'(key_pop);
  assign value_credit_next = value_credit - 3'(allocate_value) + 3'(value_pop);
  assign credit_ok = beat_count_next[0] || (beat_count_next[4] ? value_credit_next != 3'd0 : key_credit_next != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_credit <= 3'(QUEUE_WORDS);
      value_credit <= 3'(QUEUE_WORDS);
      beat_ready <= 1'b1;
      status_ingest_stalled <= 1'b0;
    end else begin
      key_credit <= key_credit_next;
      value_credit <= value_credit_next;
      beat_ready <= ctrl_enable && credit_ok;
      status_ingest_stalled <= ctrl_enable && !credit_ok;
    end
  end

  // framing and special inputs
  assign beat_closes = beat_index == LAST_BEAT && beat_token == LAST_TOKEN;
  assign beat_mismatch = beat_tlast != (beat_index == LAST_BEAT);

  always_comb begin
    beat_special = 1'b0;
    for (int i = 0; i < 8; i++) begin
      beat_special = beat_special | kvq_pkg::bf16_special(beat_data[16*i +: 16]);
      beat_clean[16*i +: 16] = kvq_pkg::bf16_clean(beat_data[16*i +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sticky <= 1'b0;
      special_sticky <= 1'b0;
      close_valid <= 1'b0;
      close_frame_err <= 1'b0;
      close_special <= 1'b0;
      ev_frame_err <= 1'b0;
    end else begin
      close_valid <= beat_valid && beat_closes;
      ev_frame_err <= beat_valid && beat_mismatch;
      if (beat_valid && beat_closes) begin
        frame_sticky <= 1'b0;
        special_sticky <= 1'b0;
        close_frame_err <= frame_sticky || beat_mismatch;
        close_special <= special_sticky || beat_special;
      end else if (beat_valid) begin
        frame_sticky <= frame_sticky || beat_mismatch;
        special_sticky <= special_sticky || beat_special;
      end
    end
  end

  // statistics stream
  kvq_clock_gate u_gate_stats (
    .clk(clk),
    .enable(beat_valid),
    .scan_en(scan_en),
    .gated_clk(stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    sb_data <= beat_clean;
    sb_token <= beat_token;
    sb_beat <= beat_index;
    sb_parity <= beat_seq[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= beat_valid;
    end
  end

endmodule
