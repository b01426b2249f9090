// Full-precision window of the two most recent groups: four 256x256 macros
// (K0, K1, V0, V1 at address {token, word}), a write queue per side, one
// arbiter per macro, the attention and flush read ports, and the slot
// states behind the published window. A macro is filling, closed or
// released; a refill write waits for the release and for the removal of
// the old group from the published window.
module kvq_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_index,
  input  logic [4:0]   beat_token,
  input  logic [1:0]   beat_seq,
  output logic         key_pop,
  output logic         value_pop,
  input  logic         close_valid,
  input  logic         close_parity,
  input  logic         close_frame_err,
  input  logic         close_special,
  input  logic [15:0]  group_seq,

  input  logic         attn_req_valid,
  output logic         attn_req_ready,
  input  logic [9:0]   attn_req_addr,
  output logic         attn_rsp_valid,
  output logic [255:0] attn_rsp_data,
  output logic [1:0]   attn_win_valid,
  output logic [1:0]   attn_win_closed,
  output logic [11:0]  attn_win_tokens,
  output logic [31:0]  attn_win_seq,

  output logic         cl_valid,
  output logic [15:0]  cl_seq,
  output logic         cl_frame_err,
  output logic         cl_special,
  output logic         cl_v_drained,
  output logic         cl_k_drained,
  input  logic         cl_take,

  input  logic         fr_valid,
  input  logic         fr_kv,
  input  logic         fr_slot,
  input  logic [4:0]   fr_token,
  input  logic [2:0]   fr_word,
  output logic         fr_ready,
  output logic         fr_data_valid,
  output logic [255:0] fr_data,
  output logic         fr_data_next,
  input  logic         rel_valid,
  input  logic         rel_kv,
  input  logic         rel_slot
);

  localparam logic [2:0] REMOVAL_WAIT = 3'd4;
  localparam logic [2:0] LAST_WORD = 3'(kvq_pkg::WORDS_PER_TOKEN - 1);
  localparam logic [5:0] GROUP_TOKENS = 6'(kvq_pkg::TOKENS);

  // macro m is {kv, slot}: 0 K0, 1 K1, 2 V0, 3 V1
  logic [3:0]        filling;
  logic [3:0]        closed;
  logic [1:0]        macro_seq [4];
  logic [3:0]        refill_ok;

  logic              key_request_valid;
  logic [1:0]        key_request_seq;
  logic [7:0]        key_request_address;
  logic              key_request_urgent;
  logic [255:0]      key_request_data;
  logic [3:0]        key_present_next;
  logic              value_request_valid;
  logic [1:0]        value_request_seq;
  logic [7:0]        value_request_address;
  logic              value_request_urgent;
  logic [255:0]      value_request_data;
  logic [3:0]        value_present_next;

  logic              attn_head_valid;
  logic [3:0]        attn_head_macro;
  logic [7:0]        attn_head_address;
  logic [3:0]        protect_pending_next;
  logic              flush_head_valid;
  logic [3:0]        flush_head_macro;
  logic [7:0]        flush_head_address;

  logic [3:0]        grant_write;
  logic [3:0]        grant_refill;
  logic [3:0]        grant_flush;
  logic [3:0]        grant_attn;
  logic [3:0]        macro_enable;
  logic [3:0]        macro_write;
  logic [7:0]        macro_address [4];
  logic [255:0]      macro_read [4];
  logic [3:0]        read_issued;
  logic [3:0]        read_clk;
  logic [3:0][255:0] read_data;

  logic              first_beat;
  logic [1:0]        slot_protected;
  logic [2:0]        removal_count [2];
  logic [2:0]        removal_count_next [2];
  logic [5:0]        key_tokens [2];
  logic [5:0]        value_tokens [2];
  logic [5:0]        published [2];

  logic              close_pending_valid;
  logic              cl_valid_next;
  logic [15:0]       cl_seq_next;
  logic              cl_frame_err_next;
  logic              cl_special_next;
  logic              close_pending_valid_next;

  // write queues
  // Keys and values come in runs of 16 beats, and a queue reads its data only
  // on its own side's beats. The value queue's data is held at zero through
  // the key run, so that its long wires from the input register toggle about
  // half as often. The key queue takes the register's bus as it is.
  logic [127:0] key_beat_data;
  logic [127:0] value_beat_data;

  assign key_beat_data = beat_data;
  assign value_beat_data = beat_index[4] ? beat_data : '0;

  kvq_write_queue u_key_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid && !beat_index[4]),
    .beat_odd(beat_index[0]),
    .beat_data(key_beat_data),
    .beat_seq(beat_seq),
    .beat_token(beat_token),
    .beat_word(beat_index[3:1]),
    .request_valid(key_request_valid),
    .request_seq(key_request_seq),
    .request_address(key_request_address),
    .request_urgent(key_request_urgent),
    .request_data(key_request_data),
    .pop(grant_write[0] || grant_write[1]),
    .pop_q(key_pop),
    .seq_present_next(key_present_next)
  );

  kvq_write_queue u_value_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid && beat_index[4]),
    .beat_odd(beat_index[0]),
    .beat_data(value_beat_data),
    .beat_seq(beat_seq),
    .beat_token(beat_token),
    .beat_word(beat_index[3:1]),
    .request_valid(value_request_valid),
    .request_seq(value_request_seq),
    .request_address(value_request_address),
    .request_urgent(value_request_urgent),
    .request_data(value_request_data),
    .pop(grant_write[2] || grant_write[3]),
    .pop_q(value_pop),
    .seq_present_next(value_present_next)
  );

  // read ports
  kvq_attn_port u_attn (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .attn_req_valid(attn_req_valid),
    .attn_req_ready(attn_req_ready),
    .attn_req_addr(attn_req_addr),
    .attn_rsp_valid(attn_rsp_valid),
    .attn_rsp_data(attn_rsp_data),
    .slot_protected(slot_protected),
    .head_valid(attn_head_valid),
    .head_macro(attn_head_macro),
    .head_address(attn_head_address),
    .grant(grant_attn),
    .protect_pending_next(protect_pending_next),
    .read_data(read_data)
  );

  kvq_flush_port u_flush_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fr_valid(fr_valid),
    .fr_kv(fr_kv),
    .fr_slot(fr_slot),
    .fr_token(fr_token),
    .fr_word(fr_word),
    .fr_ready(fr_ready),
    .fr_data_valid(fr_data_valid),
    .fr_data(fr_data),
    .fr_data_next(fr_data_next),
    .head_valid(flush_head_valid),
    .head_macro(flush_head_macro),
    .head_address(flush_head_address),
    .grant(grant_flush),
    .read_data(read_data)
  );

  // arbiters
  for (genvar m = 0; m < 4; m++) begin : g_port
    logic       write_valid;
    logic [1:0] write_seq;
    logic       write_urgent;
    logic [7:0] write_address;

    if (m < 2) begin : g_key
      assign write_valid = key_request_valid && key_request_seq[0] == 1'(m % 2);
      assign write_seq = key_request_seq;
      assign write_urgent = key_request_urgent;
      assign write_address = key_request_address;
    end else begin : g_value
      assign write_valid = value_request_valid && value_request_seq[0] == 1'(m % 2);
      assign write_seq = value_request_seq;
      assign write_urgent = value_request_urgent;
      assign write_address = value_request_address;
    end

    kvq_window_arbiter u_arbiter (
      .filling(filling[m]),
      .closed(closed[m]),
      .refill_ok(refill_ok[m]),
      .macro_seq(macro_seq[m]),
      .write_valid(write_valid),
      .write_seq(write_seq),
      .write_urgent(write_urgent),
      .write_address(write_address),
      .flush_valid(flush_head_valid && flush_head_macro[m]),
      .flush_address(flush_head_address),
      .attn_valid(attn_head_valid && attn_head_macro[m]),
      .attn_address(attn_head_address),
      .grant_write(grant_write[m]),
      .grant_refill(grant_refill[m]),
      .grant_flush(grant_flush[m]),
      .grant_attn(grant_attn[m]),
      .macro_enable(macro_enable[m]),
      .macro_write(macro_write[m]),
      .macro_address(macro_address[m])
    );
  end

  // macros
  kvq_sram_256x256 u_k0 (
    .clk(clk),
    .enable(macro_enable[0]),
    .write(macro_write[0]),
    .address(macro_address[0]),
    .write_data(key_request_data),
    .read_data(macro_read[0])
  );

  kvq_sram_256x256 u_k1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .address(macro_address[1]),
    .write_data(key_request_data),
    .read_data(macro_read[1])
  );

  kvq_sram_256x256 u_v0 (
    .clk(clk),
    .enable(macro_enable[2]),
    .write(macro_write[2]),
    .address(macro_address[2]),
    .write_data(value_request_data),
    .read_data(macro_read[2])
  );

  kvq_sram_256x256 u_v1 (
    .clk(clk),
    .enable(macro_enable[3]),
    .write(macro_write[3]),
    .address(macro_address[3]),
    .write_data(value_request_data),
    .read_data(macro_read[3])
  );

  // read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= grant_flush | grant_attn;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_read
    logic [255:0] data;

    kvq_clock_gate u_gate_read (
      .clk(clk),
      .enable(read_issued[m]),
      .scan_en(scan_en),
      .gated_clk(read_clk[m])
    );

    always_ff @(posedge read_clk[m]) begin
      data <= macro_read[m];
    end

    assign read_data[m] = data;
  end

  // macro states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= '0;
      closed <= '0;
      for (int m = 0; m < 4; m++) begin
        macro_seq[m] <= {1'b1, m[0]};
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (grant_refill[m]) begin
          filling[m] <= 1'b1;
          macro_seq[m] <= m < 2 ? key_request_seq : value_request_seq;
        end
        if (close_valid && close_parity == m[0]) begin
          filling[m] <= 1'b0;
          closed[m] <= 1'b1;
        end
        if (rel_valid && {rel_kv, rel_slot} == 2'(m)) begin
          closed[m] <= 1'b0;
        end
      end
    end
  end

  // removal from the published window
  assign first_beat = beat_valid && beat_index == 5'd0 && beat_token == 5'd0;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      removal_count_next[s] = removal_count[s];
      if (first_beat && beat_seq[0] == s[0] && attn_win_valid[s]) begin
        removal_count_next[s] = REMOVAL_WAIT;
      end else if (removal_count[s] != 3'd0) begin
        removal_count_next[s] = removal_count[s] - 3'd1;
      end
      slot_protected[s] = attn_win_valid[s] || removal_count[s] != 3'd0;
      published[s] = key_tokens[s] < value_tokens[s] ? key_tokens[s] : value_tokens[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_ok <= '0;
      for (int s = 0; s < 2; s++) begin
        removal_count[s] <= '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        refill_ok[m] <= removal_count_next[m % 2] == 3'd0 && !protect_pending_next[m];
      end
      for (int s = 0; s < 2; s++) begin
        removal_count[s] <= removal_count_next[s];
      end
    end
  end

  // published window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attn_win_valid <= '0;
      attn_win_closed <= '0;
      attn_win_tokens <= '0;
      attn_win_seq <= '0;
      for (int s = 0; s < 2; s++) begin
        key_tokens[s] <= '0;
        value_tokens[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (first_beat && beat_seq[0] == s[0]) begin
          attn_win_valid[s] <= 1'b0;
          attn_win_closed[s] <= 1'b0;
          attn_win_tokens[6*s +: 6] <= '0;
          attn_win_seq[16*s +: 16] <= group_seq;
          key_tokens[s] <= '0;
          value_tokens[s] <= '0;
        end else begin
          attn_win_valid[s] <= attn_win_valid[s] || published[s] != 6'd0;
          attn_win_closed[s] <= published[s] == GROUP_TOKENS;
          attn_win_tokens[6*s +: 6] <= published[s];
          if (grant_write[s] && key_request_address[2:0] == LAST_WORD) begin
            key_tokens[s] <= key_tokens[s] + 6'd1;
          end
          if (grant_write[2 + s] && value_request_address[2:0] == LAST_WORD) begin
            value_tokens[s] <= value_tokens[s] + 6'd1;
          end
        end
      end
    end
  end

  // closed groups waiting for the flush
  // At most two groups wait, and the second is the latest close, so its
  // flags are still held in the ingest close registers when it moves up.
  always_comb begin
    cl_valid_next = cl_valid;
    cl_seq_next = cl_seq;
    cl_frame_err_next = cl_frame_err;
    cl_special_next = cl_special;
    close_pending_valid_next = close_pending_valid;
    if (cl_take && close_pending_valid) begin
      cl_seq_next = cl_seq + 16'd1;
      cl_frame_err_next = close_frame_err;
      cl_special_next = close_special;
      close_pending_valid_next = close_valid;
    end else if ((cl_take || !cl_valid) && close_valid) begin
      cl_valid_next = 1'b1;
      cl_seq_next = attn_win_seq[16*close_parity +: 16];
      cl_frame_err_next = close_frame_err;
      cl_special_next = close_special;
    end else if (cl_take) begin
      cl_valid_next = 1'b0;
    end else if (close_valid) begin
      close_pending_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_valid <= 1'b0;
      cl_seq <= '0;
      cl_frame_err <= 1'b0;
      cl_special <= 1'b0;
      close_pending_valid <= 1'b0;
      cl_v_drained <= 1'b0;
      cl_k_drained <= 1'b0;
    end else begin
      cl_valid <= cl_valid_next;
      cl_seq <= cl_seq_next;
      cl_frame_err <= cl_frame_err_next;
      cl_special <= cl_special_next;
      close_pending_valid <= close_pending_valid_next;
      cl_v_drained <= !value_present_next[cl_seq_next[1:0]];
      cl_k_drained <= !key_present_next[cl_seq_next[1:0]];
    end
  end

  // checks
  for (genvar m = 0; m < 4; m++) begin : g_check
    property never_filling_and_closed;
      @(posedge clk) disable iff (!rst_n) !(filling[m] && closed[m]);
    endproperty
    assert property (never_filling_and_closed);

    property closed_written_by_own_group;
      @(posedge clk) disable iff (!rst_n)
        macro_write[m] && closed[m] |-> (m < 2 ? key_request_seq : value_request_seq) == macro_seq[m];
    endproperty
    assert property (closed_written_by_own_group);

    property refill_only_released;
      @(posedge clk) disable iff (!rst_n) grant_refill[m] |-> !filling[m] && !closed[m];
    endproperty
    assert property (refill_only_released);

    property flush_reads_closed;
      @(posedge clk) disable iff (!rst_n) grant_flush[m] |-> closed[m];
    endproperty
    assert property (flush_reads_closed);

    property release_only_closed;
      @(posedge clk) disable iff (!rst_n) rel_valid && {rel_kv, rel_slot} == 2'(m) |-> closed[m];
    endproperty
    assert property (release_only_closed);
  end

  property flush_requests_closed;
    @(posedge clk) disable iff (!rst_n) fr_valid && fr_ready |-> closed[{fr_kv, fr_slot}];
  endproperty
  assert property (flush_requests_closed);

  property close_finds_no_second_group;
    @(posedge clk) disable iff (!rst_n) close_valid |-> !close_pending_valid;
  endproperty
  assert property (close_finds_no_second_group);

  property take_only_valid;
    @(posedge clk) disable iff (!rst_n) cl_take |-> cl_valid;
  endproperty
  assert property (take_only_valid);

endmodule
